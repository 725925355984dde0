Release 1.4 build
=================

Release 1.4 was built from a clean clone of commit ``01bbb4e`` with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release`` on
24 December 2026 from 20:41 UTC, on a machine with 15 cores, 47 GB of
memory and a 40 GB swap file. The clone sat beside the working checkout,
where the locked limits are found, so the lock check ran at every level.
The one make call built the three chains side by side, held every final DEF
to its checksum, then signed off the nine levels two at a time with ten
threads each, and exited 0 after 223 minutes, on 25 December at 00:24 UTC.

The figures of the three new levels in ``runs/signoff.csv`` were written
before the build by sign-off runs of their own with ``--record``, since the
release bars compare with the record and cannot write it.

A first attempt from a clean clone of ``164ed41`` stopped after 14 minutes.
The revision 4 chain had started beside the 6-lane chain, and its floorplan,
which keeps the outline and pins of the final DEF of ``organza_psl``, found
no DEF to read::

    Error: lp_stage.tcl, 11 couldn't open "build/be/10_eco.def": no such file or directory
    build/organza_psl_lp/be/10_eco.def: FAILED open or read

In the working checkout that DEF had always been there, so the race had not
shown. ``01bbb4e`` makes the revision 4 chain wait for the 6-lane chain and
changes nothing else. The build was started again from an empty build
folder. The commits after it change tests outside ``make signoff``, documents
and run records only.

Layouts and DEFs
----------------

Every final DEF equals its checksum in ``eco/release_defs.md5``: those of
releases 1.0, 1.1 and 1.2 and of both spare-cell layouts, checked before
revision 3 was built at each lane count, and those of the corrected
revision 3 at both lane counts and of revision 4, checked after they were
built. The 6-lane chain took 8 minutes, the 8-lane chain 10, and revision 4
4 more once the 6-lane chain had finished.

Sign-off
--------

::

    build/be/10_eco.def: OK
    build/organza_psl_eco1/be/10_eco.def: OK
    build/organza_psl_spare/be/10_eco.def: OK
    build/organza_psl_eco2/be/10_eco.def: OK
    Layouts of organza_psl: built in 8 min, log build/signoff_logs/build_organza_psl.log
    build/organza_psl_x8/be/10_eco.def: OK
    build/organza_psl_x8_eco1/be/10_eco.def: OK
    build/organza_psl_x8_spare/be/10_eco.def: OK
    build/organza_psl_x8_eco2/be/10_eco.def: OK
    Layouts of organza_psl_x8: built in 10 min, log build/signoff_logs/build_organza_psl_x8.log
    build/organza_psl_lp/be/10_eco.def: OK
    Layout of organza_psl_lp: built in 4 min, log build/signoff_logs/build_organza_psl_lp.log
    SIGNOFF PASS organza_psl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Sign-off of organza_psl: passed in 38 min, log build/signoff_logs/organza_psl.log
    SIGNOFF PASS organza_psl_x8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Sign-off of organza_psl_x8: passed in 49 min, log build/signoff_logs/organza_psl_x8.log
    SIGNOFF PASS organza_psl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_eco1: passed in 33 min, log build/signoff_logs/organza_psl_eco1.log
    SIGNOFF PASS organza_psl_x8_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_x8_eco1: passed in 48 min, log build/signoff_logs/organza_psl_x8_eco1.log
    SIGNOFF PASS organza_psl_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_spare: passed in 31 min, log build/signoff_logs/organza_psl_spare.log
    SIGNOFF PASS organza_psl_x8_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_x8_spare: passed in 47 min, log build/signoff_logs/organza_psl_x8_spare.log
    SIGNOFF PASS organza_psl_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_eco2: passed in 46 min, log build/signoff_logs/organza_psl_eco2.log
    SIGNOFF PASS organza_psl_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_lp: passed in 38 min, log build/signoff_logs/organza_psl_lp.log
    SIGNOFF PASS organza_psl_x8_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    Sign-off of organza_psl_x8_eco2: passed in 63 min, log build/signoff_logs/organza_psl_x8_eco2.log
    make signoff: every level passed

Every record check passed at all nine levels (``record 17 of 17 items
passed``): the figures of ``runs/signoff.csv`` came out within 2%, and none
was missing. The last run, at ``organza_psl_x8_eco2``, took longer than
the corrected revision 3's own run because the hand-off sessions below ran
beside it for its last 20 minutes.

============================== ============== ============== ==============
Figure                         rev. 3, 6      rev. 3, 8      rev. 4
============================== ============== ============== ==============
Setup slack at SS, worst mode  +41.8 ps       +35.8 ps       +67.7 ps
                               (func)         (capture)      (capture)
link_clk setup slack at SS     +85.1 ps       +88.1 ps       +90.8 ps
Hold slack at FF               +7.3 ps        +7.0 ps        +7.2 ps
Workload power at TT           146.1 mW       172.7 mW       101.1 mW
Static IR drop, VDD and VSS    1.14%, 1.24%   1.69%, 1.60%   1.25%, 1.15%
Skew, core_clk and link_clk    32.7, 14.5 ps  44.7, 10.6 ps  24.9, 39.1 ps
Insertion, core_clk            268.6 ps       305.6 ps       269.1 ps
Nets rerouted (goal)           25 (25)        27 (27)        n/a
Coverage, lines and branches   99.5%, 98.6%   99.5%, 98.8%   99.5%, 98.6%
Mutants caught, all and        93.3%, 95%     90%, 95%       96.7%, 95%
control
============================== ============== ============== ==============

The six levels that stay from 1.2 and 1.3 gave the figures of their
release records within the record check's 2%: setup +41.8 ps at 6 lanes
and +35.8 ps (+35.6 ps at revision 2) at 8, hold +7.3 and +7.0 ps.

Own checks
----------

Every own check passed at all nine levels: clock report, targets, scan
shift of the routed netlist, and the clock controllers with SS and FF
delays with their fault cases. At the later levels the routed netlist was
proved equal to the patched sources, with the fault case found at
``hrdata[9]`` (revision 2 and the spare-cell layouts), at ``hreadyout``
(corrected revision 3) or at ``tx_data[0]`` (revision 4). At the corrected
revision 3 of both lane counts the mask list named metal and via layers
only and its moved-cell case failed with base layers named, ``resetwindow``
and ``regs,irqdone`` passed on the routed netlist and ``resetwindow``
failed on revision 2's with 157 errors, ``hreadyout`` stayed high across
all 24 releases of ``hresetn`` at SS and FF while the cone with the gate of
1.3 failed at all 24, and the window cases passed on the corrected RTL and
failed on the RTL of 1.3 with 108 errors in both fabrics. At revision 4 the
floorplan check passed, and the targets counted 70,498 placed instances
against 70,400 planned and 16 chains of 700 to 701 flops.

Hand-off
--------

``make handoff``, ``make handoff-compare``, ``make handoff-check`` and their
``-negative`` targets then ran in the same clone for the three new levels,
in 38 minutes, the first 20 of them beside the last sign-off run. Every
positive check passed (``handoff_compare: every group within 5.0 ps``,
``handoff_check``, and the scan DEF against the netlist with 0 faults at
16 chains and 33 lockup latches), and every negative case failed as it
must.

Nothing else failed or was left out in this build.
