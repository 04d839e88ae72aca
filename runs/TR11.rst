TR11: five 2 um M9 straps under each line of bumps
==================================================

TS1 found 17 markers of M9.W.5, the deck's 2 um maximum width of M9, on the
16 um M9 straps of TR10. The technology LEF gives M9 no maximum width, so
neither the flow nor the floorplan check objected. Each line of bumps now
stands over a group of five 2 um straps of its own net on a 3 um pitch
(commit 7558350), and the floorplan check of both levels holds every supply
wire to the deck's maximum widths and to the 1 um spacing of wide M8 and M9.
The top's back end ran again from the floorplan (``make top-back-gds``,
9 minutes on 4 threads); synthesis and the lane were unchanged.

A first build with one stripe per strap offset kept only three straps of each
group: straps of one net from separate stripes closer than 3 um were dropped
without a message, and the drop check's point test found the bump points that
had lost their strap::

   Error: ir_drop.tcl, 245 bump point (35.280, 30.280) lies on no M9 wire of VDD

One stripe per group with the net named five times keeps all five.

The floorplan check, first on the placed top of TR10 and then on this one::

   FAIL supply wires on M9 at most 2.000 um wide (M9.W.5): widest 16.000 um of 17, at 423.080 1.071
   ok   supply wires on M9 at most 2.000 um wide (M9.W.5): widest 2.000 um of 90, at 443.280 1.071
   ok   supply wires on M8 at least 1.000 um apart (M8.S.8): closest 1.000 um, at 5.508 4.080
   ok   supply wires on M9 at least 1.000 um apart (M9.S.8): closest 1.000 um, at 9.280 1.071

The kit's deck on three 60 um windows of the top's M7 to M9 (``make
drc-windows``), with markers within 2 um of a window's edge left out since
clipping cuts shapes there::

   TR10  FAIL window 0,0,60,60 um: 2 markers (M9.W.5 2), 3845 more within 2.0 um of the edge
   TR11  ok   window 0,0,60,60 um: 0 markers (none), 4083 more within 2.0 um of the edge, 6417 shapes
         ok   window 200,180,260,240 um: 0 markers (none), 4270 more within 2.0 um of the edge, 9137 shapes
         ok   window 391,357,451,417 um: 0 markers (none), 597 more within 2.0 um of the edge, 2313 shapes

The drop check at 1.25 times each peak, with 25 source points a bump on the
straps under it (72 VDD and 81 VSS bumps; VSS gained its ninth column)::

   mode   rail  top (mV)  top (%)  lane (mV)  lane (%)  sum (mV)  sum (%)  verdict
   func   VDD   3.85      0.61     6.20       0.98      10.05     1.60     ok
   func   VSS   3.99      0.63     5.40       0.86      9.39      1.49     ok
   shift  VDD   1.21      0.19     1.52       0.24      2.73      0.43     ok
   shift  VSS   1.08      0.17     1.37       0.22      2.45      0.39     ok

.. list-table::
   :header-rows: 1

   * - figure
     - TR10 (16 um straps)
     - TR11
   * - top drop, func VDD / VSS
     - 2.63 / 4.82 mV
     - 3.85 / 3.99 mV
   * - worst sum with the lane
     - 1.62% (func VSS)
     - 1.60% (func VDD)
   * - top setup / hold at FF, by sign-off on the lane's views
     - +93.0 / +7.8 ps (TS1)
     - +93.2 / +8.0 ps
   * - flat setup / hold at FF, func
     - +46.7 / +5.0 ps
     - +46.7 / +4.5 ps
   * - flat hold at FF, shift / capture
     - +8.1 / +5.7 ps
     - +8.1 / +5.6 ps
   * - insertion delay / skew, flat func at SS
     - 421.4 / 34.4 ps
     - 421.5 / 34.4 ps

Sign-off's layout checks on this top (``--only
slack,electrical,routing,grid,antenna,placement,macros``) passed: 54 of 54
slack items, the grid's 7 items, routing, electrical, placement and macros.
Its DRC deck and the rest of the sign-off were not part of this run. The flat
figures come from ``make reports`` on the same layouts.

The worst flat hold paths at FF are the load data inputs (``lsu_ld_data`` into
``u_ldst.load_in_data``, +4.5 ps), whose hold budget counts from the mean clock
arrival at the lanes' flops, and the dispatch inputs (+7.2 ps). Both are
positive, and sign-off, which times the top on the lane's views, reads +8.0 ps
there. No repair was made for them.
