R060 make signoff of releases 1.0 and 1.1 from a clean clone
=============================================================

Release 1.0 (R058) had passed ``make signoff`` from a clean clone of commit 4c7415a, and
release 1.1's configuration (R059) had passed from a clean clone of commit 2d7158f whose
build folder held R058's layout. The combined target, which rebuilds both from scratch and
runs both configurations with the project's own scripts of each, had not run end to end.
This run made it in a fresh clone of commit 9ec7379 with an empty build folder, on
8 layout threads, with ``make signoff`` and nothing else on the machine until its ECO
sign-off had ended.

Times
-----

From the files' times in the build folder: synthesis to the final DEF of release 1.0 in
11 minutes (detailed routing 3), its GDS with seal ring and fill in 2.5, the sign-off run of
release 1.0 in 89 minutes, its own scripts with the views in 13, the ECO on the routed
database in 1 and its GDS in 2.5, the patched synthesis in under 1, the sign-off run of
release 1.1 in 88 minutes, and its scripts with the views in 12: 3 hours 38 minutes in all.

Results
-------

::

    SIGNOFF PASS petrolina_vbi: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    eco_duty: cells added 3, resized 0, moved 0, removed 0; filler cells 95100 before, 95103 after; nets rerouted 4
    SIGNOFF PASS petrolina_vbi_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    RATE UPSTREAM PASS: 6 cycles, every status record right, no up_tx_clk phase under 4.500 ns at the pin
    eco-upstream-clock-slow: PASS
    RATE UPSTREAM PASS: 6 cycles, every status record right, no up_tx_clk phase under 4.500 ns at the pin
    eco-upstream-clock-fast: PASS
    eco-upstream-clock-fast-selftest: the check failed on its bad input, as it must

The lock check has nothing to compare in a clone outside the project's own folder, so it is
not applicable in both runs here; in the project's folder it passes (R058, R059).

Every figure of both configurations that ``runs/signoff.csv`` holds came out equal: setup
+0.316 ns and hold +0.0385 ns over all modes and corners, 150.2 mW, 58,887 and 58,850
synthesized cells, 100,598 timed endpoints, 1,912 excepted endpoints, 39 and 40
exceptions, cycles of 35,258 and 39,608 ns and a status latency of 9 cycles. Release 1.0's
routed netlist and the ECO's DEF are those of R058 and R059 (the ECO's DEF has MD5
80b57326efc1387f3c1196441d6a6064, as in R059), and the mutant figures are 26 of 30 and 16 of
20 in both runs.

The project's own scripts passed on both layouts, each self-test failing on its bad input,
the views and the pin order written and read back for each, and the ECO's netlist proved
equal to the synthesized patched RTL. Four runs failed, all listed in the pending list:
the rate switch with the layout's delays at slow and fast in each release. In release 1.0
up_tx_clk has no pulse at the pin at slow and 4.487 ns of low phase at fast; in release 1.1
it has 5.022 and 4.978 ns at slow and 5.111 and 4.889 ns at fast with every status record
right; in all four the core_clk low phases stay about 2.0 ns at slow and 2.4 ns at fast,
from the clock input pads. ``make signoff`` therefore exits with an error, as it must while
those items stand.

Not checked
-----------

This run repeats R058 and R059 and adds no new check. CI was not part of it.
