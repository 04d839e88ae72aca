LS4: the lane signed off on the frozen RTL
==========================================

The register file's assertion guard (commit 1c85c84) changed the lane's RTL,
though not its netlist: synthesis ran again and wrote the same netlist, so no
later stage ran, and the final DEF, GDS, netlist and views kept their hashes.
The whole sign-off ran again on that RTL (``signoff run -j 4
signoff/iris_lane.toml --record``, 100 minutes beside the top's runs), so that
the top's ``levels`` check has a whole lane run on this GDS and this RTL.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS iris_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +44.0 ps (func, SS), hold +7.0 ps (FF), skew 18.7 ps, 32,218 placed
cells at 57.0% utilization, the workload's drop 0.45% and its power 20.2 mW,
all as in LS3. Mutants caught 29 of 30 and 19 of 20, as in LF1, with the same
two survivors, and lines and branches are covered in full. The top's
``levels`` check then passed against this run (``--only levels``).
