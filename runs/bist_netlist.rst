Memory BIST on the final netlists
=================================

The memory BIST controller in the top runs March C- through the SRAM
macros' own BIST ports, memory 0 of all four engines at once, then memories
1, 2 and 3, and each engine's collar compares the read data and keeps one
sticky fail bit per memory. This check runs that whole sequence on the
final netlists of both levels, the way an integrator would see it: the
testbench reaches the block only through its ports.

``make bist-netlist`` copies ``build/top/final/tororo_smc.v`` and
``build/engine/final/smc_engine.v`` into ``build/h_sim/bist`` and runs
``tests/bist/tororo_smc_bist_tb.sv`` on them in the simulator, in four
states from X, with the kit's standard-cell models and the functional form
of its SRAM models, and without delays. The testbench drives ``clk`` at
7.5 ns, both resets, ``test_mode`` and ``scan_en`` low, ``mbist_mode``, and
the AXI4-Lite register port through the master of the top-level testbench
(``tb/smc_tb_axi.sv``). Every other input is held at 0.

Each run resets the block for 16 cycles and then checks, in this order:

* ``mbist_done`` and ``mbist_fail`` are low, ``ID`` reads 0x534D_4331 and
  ``BISTS`` reads 0;
* the run starts from a rising edge of ``mbist_mode``, held high until
  ``mbist_done``, or from a write of 1 to ``BISTC``;
* 8 cycles after the start, ``BISTS`` bits 2:0 read 001 (running) and
  ``mbist_done`` is low;
* ``mbist_done`` rises within 15,000 cycles;
* ``mbist_fail`` and the whole ``BISTS`` word then match the expectation:
  0x0000_0002 for a clean run, and 0x0000_0006 with exactly bit 16 + 4k + m
  set for a fault in memory m of engine k, as the Registers section of the
  interface document gives them.

A fault is planted by the testbench, not in the kit's files. With
``+stuck_engine=K +stuck_memory=M +stuck_bit=B +stuck_value=V`` it forces the
data output of that one macro instance to the model's read register with bit
B held at V. That is a stuck read data line at every address, which March C-
reads both as 0 and as 1, so any bit of any memory can be chosen.

Results
-------

One run of the target at commit ``84d982f`` on the engine netlist of 18:20
UTC (md5 ``cefc919492bf``) and the top netlist of 22:38 UTC (md5
``2131416d410f``, ``top_route_7``) took 143 s for its 20 runs on a busy
machine. Runs on the top netlists of 22:05 and 22:31 UTC, on the one of
00:36 UTC (md5 ``978ae83dec62``, ``top_route_8``, at commit ``f75673b``)
on the one of 03:44 UTC (md5 ``9a6b058ad13a``, ``top_route_9``, at commit
``bb235dc``) and on the final one of 08:16 UTC on 21 December (md5
``4b40b7e0a43e``, ``top_route_10``, at commit ``07081d4``) gave the same
table. Cycles count from the
cycle before the start to ``mbist_done``, so a start through the register
port includes its AXI4-Lite write.

======== ====== ================ ======== ============ ============ ======
engine   memory stuck bit        start    cycles       BISTS        result
======== ====== ================ ======== ============ ============ ======
none                             port     10,266       0x0000_0002  pass
none                             register 10,270       0x0000_0002  pass
0        0      bit 3 at 0       port     10,266       0x0001_0006  pass
0        1      bit 17 at 1      port     10,266       0x0002_0006  pass
0        2      bit 40 at 0      register 10,270       0x0004_0006  pass
0        3      bit 58 at 1      register 10,270       0x0008_0006  pass
1        0      bit 11 at 0      port     10,266       0x0010_0006  pass
1        1      bit 29 at 1      port     10,266       0x0020_0006  pass
1        2      bit 5 at 0       register 10,270       0x0040_0006  pass
1        3      bit 63 at 1      register 10,270       0x0080_0006  pass
2        0      bit 24 at 0      port     10,266       0x0100_0006  pass
2        1      bit 2 at 1       port     10,266       0x0200_0006  pass
2        2      bit 47 at 0      register 10,270       0x0400_0006  pass
2        3      bit 36 at 1      register 10,270       0x0800_0006  pass
3        0      bit 19 at 0      port     10,266       0x1000_0006  pass
3        1      bit 8 at 1       port     10,266       0x2000_0006  pass
3        2      bit 61 at 0      register 10,270       0x4000_0006  pass
3        3      bit 50 at 1      register 10,270       0x8000_0006  pass
======== ====== ================ ======== ============ ============ ======

All 16 memories passed the clean runs, and a single stuck bit in any of
them raised ``mbist_fail`` and named exactly that engine and memory in
``BISTS``. The run length agrees with the plan's estimate of about 10,300
cycles, and a fault does not change it.

Negative case
-------------

Two more runs give the testbench a wrong expectation with
``+expect_status``, and the target fails unless both runs fail with the
message below.

.. code-block:: text

   negative case: a stuck bit in memory 0 of engine 1, with a clean run expected
       as expected: 82461000 ERROR cycle 10308: mbist_fail 1 after the run started from the port, expected 0
   negative case: a stuck bit in memory 1 of engine 3, with memory 2 expected
       as expected: 82565000 ERROR cycle 10321: BISTS 20000006 after the run started from the register, expected 40000006

The first is the clean check on a memory with a fault. The second shows
that the testbench compares the memory that ``BISTS`` names, not only the
fail bit.

What was not checked
--------------------

The runs have no delays and use the SRAMs' functional models, so the timing
of the BIST paths rests on the ``mbist`` mode of timing sign-off. Only
stuck read data bits were planted. Faults in the write path, the address
decoder or between cells were not, nor two faults at once. Spikes offered
during a run, and ``STATUS`` and table accesses during a run, are left to
the RTL testbench's BIST test.

The interface document does not say when ``BISTS`` bits 2 and 31:16 are
valid while a run goes on, or whether a new start clears them. The RTL
collects them at the end of the run and clears them at the start, and the
testbench reads them only after ``mbist_done``. It also does not say how
long ``mbist_mode`` must stay high, and the testbench holds it until
``mbist_done``.
