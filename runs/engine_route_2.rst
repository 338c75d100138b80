Engine clock tree and routing, second run
=========================================

This run repeats ``engine_route_1`` with two changes. The RTL of commit
``f5d7312`` (``STATUS`` is served during a BIST run) was synthesized again
(10,044 cells), and the two pointer banks stand 2.88 um apart, because the
kit's DRC had found rules M1.b and NW.b1 broken along their shared edge.
Every layout setting stayed as it was. ``make engine-route`` ran first, and
``make engine-final`` after its timing and congestion were read, both at six
threads.

The new netlist moved the outline by one site: the core is 1,163.04 um wide
and the die 1,164.96 x 880.74 um, against 1,165.92 um in the first run. The
abstract for the top (``make engine-abstract``) was written again from this
run's final database.

Clock tree and global route
---------------------------

At placement, with ideal clocks, setup was met (+0.085 ns at the slow
corner), and the reset gate's paths that failed by 0.900 ns in the first run
passed without a change of ours, because the new netlist's placement sized
their port buffer differently. Hold missed by 0.521 ns before any repair.

.. code-block:: text

   Clock net "clk" has 2549 sinks.  Created 949 clock buffers.
   Path depth 16 - 19
   Latency 1399.0 - 1497.6 ps, skew 98.6 ps, largest slew at a register 85.2 ps
   4_cts_before_repair: slow setup WNS -0.058 ns, TNS -0.179 ns, hold WNS -0.564 ns
   4_cts: slow setup WNS 0.614 ns, TNS 0.000 ns, hold WNS 0.170 ns
   4_cts: fast setup WNS 1.294 ns, TNS 0.000 ns, hold WNS 0.100 ns
   34 gcell edges exceed the adjusted capacity by 44 tracks; all have free tracks.
   Tightest area (892.8, 590.4) (921.6, 619.2) um: 97% of what detailed routing can fill
   5_1_grt: slow setup WNS 0.649 ns, TNS 0.000 ns, hold WNS 0.219 ns
   5_1_grt: fast setup WNS 1.365 ns, TNS 0.000 ns, hold WNS 0.079 ns

Before the repair behind the tree, the four failing endpoints were the
queue entries' new flag (``u_expand.g_entry[*].flit[70]``), which is worked
out from ``rx_flit`` on arrival, at -0.058 ns. The repair closed them, and
the ``head_few`` flag is not among the twenty worst paths at any stage.
Timing was met at both corners with no edge short of tracks, so detailed
routing went ahead.

Detailed route and final
------------------------

Detailed routing ended with no violation after six iterations. Global
routing had added 14 diodes, and the antenna check after detailed routing
found 54 violations, which a second round cleared. The flow's own
extraction gave +0.545 ns of setup and +0.029 ns of hold at the fast corner.

Sign-off
--------

.. code-block:: text

   figures: period_ns=7.5 setup_slack_ns=0.62819 hold_slack_ns=0.037695
   Startpoint: rst_n                Endpoint: core_spike_ready        0.6282 slack (MET)
   Startpoint: rx_flit[21]          Endpoint: u_expand.g_entry[0].flit[21]  0.0377 slack (MET)

The whole run (``build/signoff/smc_engine``, 48 minutes at ``-j 6``, most
of them in DRC) passed every check but one. The kit's DRC, with the extra
rules, found no marker, so the gap between the pointer banks cleared M1.b
and NW.b1. The check ``record`` failed because ``runs/signoff.csv`` holds
no figures of the engine yet, and it stands in ``signoff/pending``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2869 s
           note: density was not checked
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for smc_engine: run once with --record, and commit it
   SIGNOFF FAIL smc_engine (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

With the pending row, a run of ``record`` alone reads it as OPEN, so the
whole run would end in SIGNOFF OPEN. The run gave 19.3 mW of power in the
workload and 9,549 placed cells.

========================= ============== ==============
figure                    engine_route_1 engine_route_2
========================= ============== ==============
setup WNS, slow (ns)      +0.451         +0.628
hold WNS, fast (ns)       +0.011         +0.038
clock skew (ns)           0.169          0.155
port register spread (ns) 0.079          0.079
clock slew, typical (ps)  52             54
static drop VDD / VSS     0.14% / 0.15%  0.19% / 0.15%
router violations         0              0
DRC markers               103            0
design area (um2)         554,154        555,065
========================= ============== ==============

Not checked
-----------

No metal density fill was added, and the density rules were not run.
Hold at the fast corner keeps 38 ps, which the top's flat timing may use up
in part.

Sign-off
--------

After the figures were recorded (``signoff run ... --record``, which wrote
``runs/signoff.csv``) and the engine's internal assertions were taken out
of the RTL (the netlist is unchanged), the whole run on this layout gave:

.. code-block:: text

   figures: ... setup_slack_ns=0.62819 hold_slack_ns=0.037695 power_mw=19.327 ...
   SIGNOFF PASS smc_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Static drop 2.22 mV (0.19%) against the engine's 0.6%, clock skew 0.155 ns,
port registers within 0.079 ns of the mean arrival, no DRC marker. The run
took 43 minutes at eight threads.

Second whole run
~~~~~~~~~~~~~~~~

The layout was run once more, whole, with the configuration as it now
stands: the outline goal on ``die_area_um2``, the ``[[rebuilt]]`` check of
the committed views (``views/engine``, which now take each corner's own
parasitics) and the testbench with its new checks. It ran at commit
``bff19b3``, at four threads, into its own folder, so that the report that
the top's run read stayed in place. It took 45 minutes:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  lvs          11 of 11 items passed, 516 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  mutants      2 of 2 items passed, 1703 s
   PASS  drc          3 of 3 items passed, 2682 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS smc_engine: 31 passed; not applicable: frozen, levels, faults

Every recorded figure was met again. Coverage is 100% of lines and branches
and every drawn mutant was caught (30 of 30, and 20 of 20 in control
logic).

Third whole run: power from the burst window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off had taken the engine's power from the first run of its testbench
(``+test=latency``), because no run is named ``workload`` and the
configuration named none. The configuration now names ``test=burst`` and
its sustained window (``burst_window_start_ns`` to ``burst_window_end_ns``,
which the testbench prints), the engine's part of the heaviest load. The run
at commit ``a430a8c`` (eight threads, into the standard folder, with
``--record``) gave:

.. code-block:: text

   figures: ... power_mw=28.587 ... setup_slack_ns=0.62819 hold_slack_ns=0.037695 ...
   PASS  ir           2 of 2 items passed, 532 s
   PASS  drc          3 of 3 items passed, 3338 s
   SIGNOFF PASS smc_engine: 30 passed; not applicable: frozen, levels, faults, record

The engine draws 28.59 mW in its burst window against 19.33 mW in the
latency run, and its static drop is 1.94 mV (0.16%). The top counts each
engine copy at 28.59 mW since.
