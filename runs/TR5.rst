TR5: scan budgets of groups 1 to 3 from the lane's clock pin
============================================================

In TR4 the lane scan inputs of groups 1 to 3 missed shift hold at FF by
30 ps, because their budgets counted from the test clock port: those clocks
reach no register of the top outside the lanes, so there was no mean arrival
to count from. The shift constraints now give these ports the clock pin of the
group's first lane as reference pin. The top's back end ran again from
synthesis on the final lane views (``make top-back-gds``, commit 7c267a7
before the 20 ps repair margin on these ports, 9 minutes on 4 threads), and
sign-off timed it (``--only slack,electrical,sdc``)::

   PASS  electrical   19 of 19 items passed
   OPEN  slack        53 of 54 items passed
           fail hold/shift/FF: -0.009102 ns (at least 0), scan_in[18] to u_lane2/scan_in[2]; 2 of 25638 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - TR4
     - TR5
   * - hold, shift FF
     - -29.9 ps (16 ends)
     - -9.1 ps (2 ends)
   * - hold buffers inserted after the tree
     - 9,728
     - 6,260
   * - worst functional setup at the scan inputs
     - +37.6 ps
     - over +300 ps

The padding on these ports shrank, which gave their functional setup back.
The two remaining ends are 9 ps short after a repair with the usual 10 ps of
margin, so the flow now repairs these ports 20 ps beyond their budget, as it
already does for the band's input registers. The sdc check was stopped after
40 minutes, still auditing ports one by one, when the layout was rebuilt for
TR6. The project's drop check (``make ir-drop``), new in this round, gave the
top 40.75 mV (6.47%) on VDD and 31.91 mV (5.07%) on VSS at 1.25 times the
functional peak, against its 1% share: see TR6.
