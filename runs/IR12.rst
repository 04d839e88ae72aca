IR12: bump rows inside the outline
==================================

The north row of ``VSS`` pads of TR11 stood at y = 413.28 um, so its 16 um
pads reached 4.4 um beyond the die's north edge, over the neighbouring block.
``flow/iris_vpu/bump_map.py`` now takes the die and core from the flow
configuration and the strap groups from the M9 stripes of the grid script,
and centres the 17 rows (nine ``VSS``, eight ``VDD``, 25 um apart) on the
die's height. The outer ``VSS`` pads now stand 0.44 um inside the south and
north edges (pads from y = 0.44 to 416.44 um). The straps run the full height,
so the layout is that of TR11.

Each bump is fed at five points on each of the five straps under its pad, at
the middles of five equal 3.2 um slices. The former 4 um steps would have put
points beyond the straps' ends at both outer rows. ``--check`` now fails on a
pad whose square leaves the die, on a bump without a full 5 x 5 set and on a
point outside its pad. On the TR11 map it failed on all nine north pads::

   FAIL VSS bump on line 90 of the map: 20 points on 5 straps at 4 heights, not 5 x 5
   FAIL VSS bump on line 90 of the map: its 16 um pad, centred on its points at
        (13.28, 410.89), reaches 2.01 um beyond the die's north edge

(the overhang is taken from the mean of the points, which the former map had
pulled back onto the straps' end, so it reads 2.01 rather than 4.4 um). The
new map shifted north by 0.5 um failed with 0.06 um on the same nine pads.

The drop check at 1.25 times each peak (``make ir-drop``, top / lane / sum)
moved by 0.08 mV at most. Rerun on the old map, it gave TR11's figures
exactly. The new rows with the former 4 um steps gave 3.85 mV for func
``VDD``, so the rise comes from the finer steps and not from the rows.

.. list-table::
   :header-rows: 1

   * - mode, rail
     - TR11
     - IR12
   * - func ``VDD``
     - 3.85 / 6.20 / 10.05 mV (1.60%)
     - 3.93 / 6.20 / 10.13 mV (1.61%)
   * - func ``VSS``
     - 3.99 / 5.40 / 9.39 mV (1.49%)
     - 3.97 / 5.40 / 9.37 mV (1.49%)
   * - shift ``VDD``
     - 1.21 / 1.52 / 2.73 mV (0.43%)
     - 1.21 / 1.52 / 2.73 mV (0.43%)
   * - shift ``VSS``
     - 1.08 / 1.37 / 2.45 mV (0.39%)
     - 1.07 / 1.37 / 2.44 mV (0.39%)

Sign-off's drop on the workload at 1x (``--only ir``, 31 minutes at 4
threads) accepted all 3,825 points: ``VDD`` 4.84 mV (0.767%, CR1 0.764%),
``VSS`` 4.29 mV (0.68%, CR1 0.674%). The outer pads keep only 0.44 um to the
die's edge. If integration needs a larger clearance, a row must go.
