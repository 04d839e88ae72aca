TR6 to TR10: the top's grid for the peak drop
=============================================

At 1.25 times the functional peak (TR5) the top lost 6.5% of the supply
between the bumps and the lane pins, against its 1% share. The worst points
were lane pins between bump rows. The M7 straps (0.544 um, one pair every
10.8 um) met an M8 strap of their own net only every 50 um, and a 50 um span of
thin M7 over a lane drawing its full current loses about 15 mV by itself. Each
run changed the grid in the floorplan stage and ran the top's back end again
(9 minutes), then ``make ir-drop``. TR6 to TR9 ran on commit 7c267a7 with the
grid settings of the table left uncommitted, and TR10 is commit 9d94bd6.

.. list-table::
   :header-rows: 1

   * - run
     - M7 pitch
     - M8
     - M9 width
     - top VDD
     - top VSS
     - note
   * - TR5
     - 10.8 um
     - 1.6 um every 50 um
     - 1.6 um
     - 40.75 mV
     - 31.91 mV
     -
   * - TR6
     - 10.8 um
     - 2.0 um every 10.8 um
     - 8 um
     - 11.25 mV
     - 10.88 mV
     -
   * - TR7
     - 10.8 um
     - 4.0 um every 10.8 um
     - 16 um
     - --
     - --
     - stopped in the floorplan (PDN-0107): M8 is at most 2 um wide
   * - TR8
     - 10.8 um
     - 2.0 um every 5.4 um
     - 16 um
     - 7.70 mV
     - 8.84 mV
     - 153 router spacing faults on M8: 2 um straps need 1 um apart
   * - TR9
     - 10.8 um
     - 2.0 um every 6.0 um
     - 16 um
     - 7.90 mV
     - 9.17 mV
     - no router fault
   * - TR10
     - 5.4 um
     - 2.0 um every 6.0 um
     - 16 um
     - 2.63 mV
     - 4.82 mV
     - no router fault, adopted (commit 9d94bd6)

TR10 was first built as a scratch variant beside TR9 and then rebuilt in the
final build folder from the committed script, with the same drop. Global
routing laid 892,801 um of wire, against 893,740 um in TR9, and the router
finished with no violation. With the lane's own 6.20 mV (VDD) and 5.40 mV (VSS)
the block's worst sum is 1.62% on VSS, against 3%:

.. code-block:: text

   mode   rail  top (mV)  top (%)  lane (mV)  lane (%)  sum (mV)  sum (%)  verdict
   func   VDD   2.63      0.42     6.20       0.98      8.83      1.40     ok
   func   VSS   4.82      0.77     5.40       0.86      10.22     1.62     ok
   shift  VDD   1.12      0.18     1.52       0.24      2.64      0.42     ok
   shift  VSS   1.41      0.22     1.37       0.22      2.78      0.44     ok

The figures rest on the SRAMs' fixed power and on flop toggle rates measured
in the workload's FMA stream (the lane's flops 0.1085 a cycle, the top's
0.0072), carried through the logic without glitches. The top's own logic is
nearly idle in that stream, so its share of the functional peak may be low.
The project's checks on TR10 (commit 4dd9934 for the scan simulation):

.. code-block:: text

   flat-timing   func SS setup +46.7 ps, func FF hold +5.0 ps, shift FF hold +8.1 ps, capture FF hold +5.7 ps
                 capture FF hold top to lanes +26.3 ps, lanes to top +23.5 ps
   clock-check   insertion 421.4 ps, skew 34.4 ps (func, SS); group edges at least 2,329 ps apart (shift)
   slvt-share    lane 12.2%, top 0.8%, block 10.0%
   utilization   lane 100.764 x 159.84 um, 57.0%; top 451.116 x 416.88 um, 74.3% with the lanes
