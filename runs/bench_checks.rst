Testbench checks: mutants, engine invariants and shared code
============================================================

The top testbench now sees every mutant that survived sign-off's mutant
check at the top, the engine's internal invariants are checked again from
the testbench side, and code that the testbenches repeated is shared. The
RTL is unchanged.

Surviving mutants
-----------------

The whole sign-off run of the top on ``top_route_4`` caught 28 of 30 mutants
over all modules and 18 of 20 in control logic. None of the four survivors
is equivalent: each changes what the ports show, in a case that no run
reached.

======= ========================= =============================================== ==============================================
mutant  place                     what it changes at the ports                    check that now sees it
======= ========================= =============================================== ==============================================
1       ``smc_mbist.sv:93``       Bit 0 of ``finish_count``'s next value stuck at ``top:bist`` checks the run length from
                                  1, so FINISH lasts 5 cycles instead of 10 and   ``mbist_mode`` to ``mbist_done`` exactly
                                  ``mbist_done`` comes 5 cycles early. The        (10,265 cycles), where it only compared two
                                  testbench compared two run lengths to 40        runs before.
                                  cycles.
26      ``smc_mbist.sv:168``      ``bist_ren`` stuck at 1, so every BIST write    ``top:bist`` cuts a run with a core reset in
                                  also reads through. The collar then compares    up(r0,w1) of memory 0, at 400 and at 401
                                  the written background with itself, so no fail  cycles, and then writes pointer bank 0 of each
                                  bit changes. Only the SRAM output after a write engine. RDATA with the write's response must
                                  differs.                                        be 0, the last word read.
97      ``smc_csr_hub.sv:151``    ``table_busy`` never rises, so a BIST run no    ``top:bist`` raises ``mbist_mode`` as a table
                                  longer waits for a table access in flight. The  write is taken. ``mbist_done`` must come
                                  access still ends before the first BIST cycle,  10,261 cycles after BVALID.
                                  so only ``mbist_done`` comes earlier, by up to
                                  10 cycles.
101     ``smc_engine.sv:272``     Engine 3, fan-out bank 1: ``ren`` stuck at 1,   ``top:regs`` reads one word and then writes
                                  so a table write reads through. The engine's    another in each bank and fan-out half of
                                  answer to the write, which the register port    every engine. RDATA with the write's response
                                  leaves in RDATA, then carries the new word      must be the word read before.
                                  instead of the last one read.
======= ========================= =============================================== ==============================================

The two BIST lengths follow from the controller's sequence. A run from a
rise of ``mbist_mode`` takes 2 cycles to see the rise, 3 to leave GUARD,
2,560 March C- operations on each of the four memories, 3 GUARD cycles before
each later memory, 1 into FINISH and 10 in it: 10,265 cycles. A run that
waits for a table access leaves IDLE one cycle before BVALID rises, so it
ends 10,261 cycles after BVALID.

To see each new check fail, we applied each mutant by hand to a copy of
``rtl/`` outside the repository (engine 3 alone for mutant 101, by its
``src_core``) and ran ``+test=bist`` and ``+test=regs`` in Verilator, built as
sign-off builds the testbench. On the true RTL all twelve runs pass.

======= ============ ==========================================================================
mutant  failing run  first lines of the failure
======= ============ ==========================================================================
1       bist         a BIST run during a table write: mbist_done 10256 cycles after BVALID,
                     not 10261; a BIST run from mbist_mode took 10260 cycles, not 10265
26      bist         after a BIST run cut at 400 cycles: write of engine 0 pointer 200 left
                     RDATA ffffffff, not 00000000 (engines 1 and 2 the same)
97      bist         a BIST run during a table write: mbist_done 10251 cycles after BVALID,
                     not 10261
101     regs         regs: write of engine 3 entry 566 left RDATA fcfd963c, not 030269c3,
                     and entry 567 the same
======= ============ ==========================================================================

Sign-off's mutant check then catches all of them. The draw is the same as in
the whole run, and mutants 1, 26 and 97 are now caught by ``test=bist`` and
101 by ``test=regs``.

================================== ===================== =====================
run                                all modules           control logic
================================== ===================== =====================
whole sign-off, ``top_route_4``    28 of 30 (93.3%)      18 of 20 (90%)
``so_top_mut_pre``, commit 26e2e6a 30 of 30 (100%)       20 of 20 (100%)
``so_top_mut``, commit a5fdae9     30 of 30 (100%)       20 of 20 (100%)
================================== ===================== =====================

Both runs found 3 more mutants equivalent and replaced them, as the whole run
had. The top's twelve runs now take 2.4 to 3.0 s together in Verilator
(sign-off's ``rtl_simulation_s``), against 2.0 s in the whole run, well
inside the 40 s that sign-off aims at.

Engine invariants
-----------------

The engine held eight assertions until they were taken out of the RTL,
because at the top the engine sees its reset only through the top's
synchronizer, and a gate-level run that starts every register at random
fired them before the first reset. They are back in
``tb/smc_engine_checks.sv``, unchanged, as checker modules that ``bind``
places in the engine's submodules. Each checker holds two flags of its own
that start at 0: the first is set at a clock edge with ``rst_n`` low, the
second at a later edge with ``rst_n`` high. The check judges only after that,
and only while ``rst_n`` is high, as before.

=========================== ============== ============================================ =======
check                       module         invariant                                    review
=========================== ============== ============================================ =======
``ingest_no_overflow``      ``smc_ingest`` the spike buffer holds two at most
``queue_no_overflow``       ``smc_walker`` no push into a full pointer queue
``skid_no_overflow``        ``smc_skid``   no entry arrives at a full skid buffer       DR-10
``match_one_hot``           ``smc_merge``  an entry matches one open slot at most
``match_not_released``      ``smc_merge``  an entry never matches the departing slot    DR-01
``open_in_valid``           ``smc_merge``  only a valid slot is open
``queue_no_overflow``       ``smc_expand`` no received flit meets a full queue
``flit_not_empty``          ``smc_expand`` no received flit has an empty mask
=========================== ============== ============================================ =======

The binds name the submodules, never ``smc_engine``. We checked how each of
sign-off's runs builds the testbench, with the file in both testbench lists,
by the checker instances in the program that Verilator built.

================================ ======================================= ============================
run                              what is built                           checker instances
================================ ======================================= ============================
bench and coverage, engine       engine RTL                              5, all armed after reset
bench and coverage, top          top RTL with four engines               5 in each engine
gatesim, top                     top netlist, engines as RTL             5 in each engine
gatesim, engine                  flat engine netlist, RTL beside it      none, the binds find no
                                                                         instance
mutants, engine and top          flat mutated design, RTL beside it      none
================================ ======================================= ============================

Sign-off compiles the RTL beside a flat netlist or the mutated design, so the
binds compile in every run and find no instance where there is no engine
RTL in the hierarchy. No setting is needed to keep them out of those runs.

Sign-off's design check, however, counts a ``bind`` in the testbench as a
place where the testbench reaches inside the design, and fails. With the
file in the testbench lists of ``design.json`` and
``designs/smc_engine.json`` both levels give::

    FAIL  design       13 of 14 items passed
            fail bench/inside: 5 places where the bench reaches inside the design:
            tb/smc_engine_checks.sv:129 bind smc_ingest, ...

Sign-off's bench is kept to the ports, as its design check asks, and
neither list names the file, so that the design check, which CI runs on
every landing, keeps passing. CI runs the bound checks instead
(``flow/checks.sh``, steps ``bound_checks`` and
``bound_checks_verilator``). The checks run in the depth testbench
(``tests/depth/run.sh``), in ``make bench-engine`` and ``make bench-top``,
which run every testbench run in the simulator with the checks bound, and in
the negative runs below. To judge sign-off's runs with them, we ran a copy of
commit a5fdae9 with the file added to both lists:

======================================================= ======================================================
run                                                     result
======================================================= ======================================================
``so_engine``, bench, coverage, mutants, gatesim        pass: 12 of 12, lines 331 of 331 and branches 124 of
                                                        124, 30 of 30 and 20 of 20 mutants, 18 of 18 netlist
                                                        runs
``so_top``, bench, coverage, gatesim                    pass: 15 of 15, lines 687 of 689 (99.71%) and branches
                                                        269 of 270 (99.63%), 24 of 24 netlist runs
``so_top_mut``, bench, mutants                          pass: 30 of 30 and 20 of 20
``so_engine_design``, ``so_top_design``, design         fail: bench/inside, as above
======================================================= ======================================================

The top's gate-level runs start from three random states and from all ones,
with the checks armed in all four engines, and pass.

Each check is seen to fail in ``tests/cases/smc_engine_checks_neg.sv`` (the
engine testbench, ``+test=burst``) and ``tests/cases/tororo_smc_checks_neg.sv``
(the top testbench, ``+test=workload``, engine 2). Forty cycles after the
engine's first reset, the signals of one check are forced to a state that
breaks it at one clock edge. Each run must fail, and its first failed
assertion must be the forced check. ``tests/cases/engine_checks.sh`` runs
them in Verilator, which stops at the first failure, and ``make
engine-checks`` in the simulator, which goes on and counts them. With no
force, both testbenches pass.

============================== ========================= ==============================
check                          Verilator, engine and top simulator, engine and top
============================== ========================= ==============================
``ingest_no_overflow``         first failure, both       17 and 170 failures
walker ``queue_no_overflow``   first failure, both       17 and 169
``skid_no_overflow``           first failure, both       15 and 158
``match_one_hot``              first failure, both       2,623 and 3,490
``match_not_released``         first failure, both       1 and 120
``open_in_valid``              first failure, both       2,654 and 3,649
expand ``queue_no_overflow``   first failure, both       1 and 19
``flit_not_empty``             first failure, both       1 and 1
============================== ========================= ==============================

A check fails more than once where the forced state stays broken after the
force ends: a count of 3 in the ingest buffer never drains, and a slot left
open but not valid is never closed. ``match`` comes from an
``always_comb`` block and keeps its forced value until an input changes. At
the top, the expansion queue's forced case also forces a nonzero mask,
because engine 2's idle input has an empty one and ``flit_not_empty`` would
otherwise fail in the same cycle.

Shared code
-----------

======================================================= =============================================
repeated code                                           now
======================================================= =============================================
the engine's port signals in ``tb/smc_engine_tb.sv``    ``tb/smc_engine_tb_signals.svh``, included by
and ``tests/depth/smc_engine_depth_tb.sv``              both
the AXI master's waits for a handshake and a response,  ``await_stage``, ``await_response`` and
and its held BREADY and RREADY, in write and in read    ``hold_response`` in ``tb/smc_tb_axi.sv``
a core reset pulse and its bookkeeping, eight times in  ``assert_core_reset`` and ``core_reset``
``tb/tororo_smc_tb.sv``
busy cores and partner flits, seven times               ``busy_cores`` and ``inject_partner_flits``
the BIST pause inside the engine testbench's BIST stop  ``bist_stop`` calls ``bist_pause``
======================================================= =============================================

Every run of both testbenches prints the same lines as before, figures and
cycle counts included, in Verilator on the true RTL. The AXI master's failure
messages were compared on a copy of the RTL whose register port drops some
responses before their ready: both versions print the same 20 errors in
``+test=regs``. The depth testbench passes at merge depths 4 and 12, now with
the checks bound. The repetition that remains in the testbenches is of shape
only (port lists, tables of entries, and checker modules of one form).

Commands
--------

The runs went to ``build/h_bench``. Our own Verilator builds of the
testbenches used the same options as sign-off's.

============================================================================= =========================
command                                                                       result
============================================================================= =========================
``signoff run signoff/tororo_smc.toml --only bench,mutants -j 4``             pass, as above
``signoff run signoff/smc_engine.toml --only bench,coverage,mutants,gatesim`` pass, as above
``signoff run signoff/tororo_smc.toml --only bench,coverage,gatesim -j 4``    pass, as above
``signoff run ... --only design``, both levels, file in the lists             fail, bench/inside
``signoff run ... --only design,bench``, both levels, lists as landed         pass, 14 of 14, 12 and 15
``tests/depth/run.sh``                                                        pass, 6 of 6
``tests/cases/engine_checks.sh``                                              pass, 18 of 18
``make bench-engine``, ``make bench-top``                                     pass, 9 of 9 and 12 of 12
``make engine-checks``                                                        pass, 18 of 18
``make bist-netlist``, ``make scan-top``, which use the AXI master            pass
============================================================================= =========================

The whole sign-off of either level was not run.
