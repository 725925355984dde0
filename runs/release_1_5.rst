Release 1.5 build
=================

Release 1.5 was built from a clean clone of commit ``c2a22c3`` with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release`` on
25 December 2026 from 20:38 UTC, on a machine with 15 cores, 47 GB of
memory and a 40 GB swap file. The clone sat beside the working checkout,
where the locked limits are found, so the lock check ran at every level.
The one make call wrote the patched sources, built the five layouts (three
chains side by side), held every final DEF to its checksum, then signed
off the five levels two at a time with ten threads each, and exited 0
after 158 minutes, at 23:16 UTC.

The figures in ``runs/signoff.csv`` were written before the build by
sign-off runs of their own with ``--record`` (revisions 5 and 6 in the run
record of revision 5, revision 1 in those of releases 1.0 and 1.1), since
the release bars compare with the record and cannot write it.

A first attempt from a clean clone of ``a5d7261`` was stopped after 25
minutes. The chains of ``organza_psl_rev5`` and ``organza_psl_lp_rev6``
start together once ``organza_psl`` is built, and each made the shared
patched sources of revisions 2 and 3. One chain's copy wrote a temporary
file into ``build/eco2/src`` while the other copied from it, and the
revision 6 chain stopped before synthesis::

    file has vanished: "/work/rel15/build/eco2/src/rtl/.psl_async_fifo.sv.qycQS9"
    rsync warning: some files vanished before they could be transferred (code 24) at main.c(1394) [sender=3.5.0]
    make[2]: *** [eco/eco.mk:26: eco2-sources] Error 24
    build/organza_psl_lp_rev6/be/10_eco.def: FAILED open or read

The other four layouts were built and equal to their checksums. In the
working checkout the sources had always been there already, so the race
had not shown. ``c2a22c3`` makes ``make signoff`` write the sources of
revisions 2 to 6 once before the chains start, so that a chain that makes
them again finds them equal and writes nothing; it changes nothing else.
The build was started again from a new clone and an empty build folder.

Layouts and DEFs
----------------

Every final DEF equals its checksum in ``eco/release_defs.md5``. The
layouts took 5 minutes (``organza_psl``) and 8 (``organza_psl_x8``), then
7, 8 and 7 for revision 5 at 6 lanes, revision 6 and revision 5 at 8
lanes, which wait for revision 1 of their lane count.

Sign-off
--------

::

    build/be/10_eco.def: OK
    Layout of organza_psl: built in 5 min, log build/signoff_logs/build_organza_psl.log
    build/organza_psl_x8/be/10_eco.def: OK
    Layout of organza_psl_x8: built in 8 min, log build/signoff_logs/build_organza_psl_x8.log
    build/organza_psl_rev5/be/10_eco.def: OK
    Layout of organza_psl_rev5: built in 7 min, log build/signoff_logs/build_organza_psl_rev5.log
    build/organza_psl_lp_rev6/be/10_eco.def: OK
    Layout of organza_psl_lp_rev6: built in 8 min, log build/signoff_logs/build_organza_psl_lp_rev6.log
    build/organza_psl_x8_rev5/be/10_eco.def: OK
    Layout of organza_psl_x8_rev5: built in 7 min, log build/signoff_logs/build_organza_psl_x8_rev5.log
    SIGNOFF PASS organza_psl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Sign-off of organza_psl: passed in 40 min, log build/signoff_logs/organza_psl.log
    SIGNOFF PASS organza_psl_x8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    Sign-off of organza_psl_x8: passed in 53 min, log build/signoff_logs/organza_psl_x8.log
    SIGNOFF PASS organza_psl_rev5: 31 passed; not applicable: antenna, rebuilt, levels
    Sign-off of organza_psl_rev5: passed in 56 min, log build/signoff_logs/organza_psl_rev5.log
    SIGNOFF PASS organza_psl_x8_rev5: 31 passed; not applicable: antenna, rebuilt, levels
    Sign-off of organza_psl_x8_rev5: passed in 67 min, log build/signoff_logs/organza_psl_x8_rev5.log
    SIGNOFF PASS organza_psl_lp_rev6: 31 passed; not applicable: antenna, rebuilt, levels
    Sign-off of organza_psl_lp_rev6: passed in 46 min, log build/signoff_logs/organza_psl_lp_rev6.log
    make signoff: every level passed

Every record check passed at all five levels (``record 17 of 17 items
passed``). At the new levels the frozen check (outline, pins and pin order
of revision 1) and the fault case (revision 1's DEF in place must fail
crossings) passed. Under the release bars the extra bench of the new cases
does not count for mutants and coverage, so these figures are those of the
design file's twelve runs:

============================== ============== ============== ==============
Figure                         rev. 5, 6      rev. 5, 8      rev. 6
============================== ============== ============== ==============
Setup slack at SS, worst mode  +62.7 ps       +86.3 ps       +48.8 ps
                               (capture)      (capture)      (func)
Hold slack at FF               +7.7 ps        +6.7 ps        +7.4 ps
Workload power at TT           146.5 mW       171.8 mW       100.9 mW
Static IR drop, VDD and VSS    1.20%, 1.23%   1.35%, 1.69%   1.00%, 1.34%
Skew, core_clk and link_clk    20.7, 30.9 ps  27.5, 15.7 ps  33.3, 38.5 ps
Insertion, core_clk            266.6 ps       286.9 ps       272.6 ps
Placed instances (planned)     70,976         79,759         71,139
                               (70,400)       (81,200)       (70,400)
Coverage, lines and branches   99.1%, 98.0%   99.1%, 98.2%   99.1%, 98.0%
Mutants caught, all and        93.3%, 90%     90%, 90%       96.7%, 90%
control
============================== ============== ============== ==============

Setup, hold, power, IR drop, skew and insertion equal those of the sign-off
runs with ``--record`` in the run record of revision 5, as the DEFs are the
same. The control mutants are one fewer than there: ``word_cut`` of the
deframer stuck at 0 is caught only by ``overflowcut`` of the extra bench,
so it survives here at all three levels. The other survivors, as many as
in the runs with ``--record``, are ``test_mode`` stuck at the flush
synchronizer's test bypass at all three levels, the ``hresetn`` term of
``hreadyout`` at both revision 5 levels, the packer's ``eof_after_next``
at all three and, at 8 lanes, a constant bit of the packer's ring
compare.

Revision 1 gave the figures of its record: setup +41.8 ps (func) at 6
lanes and +35.8 ps (capture) at 8, hold +7.3 and +7.0 ps, power 146.2 and
172.8 mW.

Own checks
----------

Every own check passed at all five levels: clock report, targets, scan
shift of the routed netlist (16 chains at each level), and the clock
controllers with SS and FF delays with their fault cases. At the new
levels the routed netlist was proved equal to the patched sources and the
fault case failed at ``tx_data[0]``, the floorplan check passed, the flush
sweep closed the cut frame as failed and kept the next frame whole in 192
of 192 flushes at SS and at FF, and revision 1's layout failed it as it
must (13 and 4 flushes at 6 lanes, 13 and 8 at 8).

Hand-off
--------

``make handoff`` ran in the same clone, beside the first two sign-off
runs. It wrote the views of ``organza_psl_rev5`` and
``organza_psl_x8_rev5`` and stopped at ``organza_psl_lp_rev6``::

    Error: handoff.tcl, 238 scan_out[2]: unexpected cell rebuffer7745 (CKINVDCx20_ASAP7_75t_R) on the chain

Repair had put clock inverters on scan connections of that layout, which
the scan-shift tracer already follows, while the chain tracers of the
views and of their check took plain buffers and inverters only.
``29fe360`` lets both follow them and count their inversion. It changes
``flow/handoff.tcl`` and ``tests/handoff/scan_def_check.py`` only, which
``make signoff`` does not read, and the clone was fast-forwarded to it
while the first two sign-off runs went on.

``make handoff``, ``make handoff-check`` and ``make handoff-check-negative``
then wrote and checked the views of all three new levels in 6 minutes, and
``make handoff-compare`` and ``make handoff-compare-negative`` ran for each
level once its sign-off run had ended, since the comparison reads the
level's sign-off timing report. Every positive check passed
(``handoff_compare: every group within 5.0 ps``, ``handoff_check`` with
the functional and the shift model, and the scan DEF against the netlist
with 0 faults at 16 chains and 33 lockup latches), and every negative case
failed as it must (the moved pin, the shift model given as the functional
one, two flops swapped in chain 0, and a TX budget 10 ps off).

Nothing else failed or was left out in this build.
