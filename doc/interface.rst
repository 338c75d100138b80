Tororo-SMC interface
====================

This page gives what is seen at the ports and registers of the block
``tororo_smc`` and of its hardened engine partition ``smc_engine``. The
behaviour behind it is in the plan (``doc/plan.rst``). Every port is
synchronous to the rising edge of ``clk``, except the AXI4-Lite port, which
is synchronous to ``cfg_clk``. Single-bit control signals are active high
unless the name ends in ``_n``.

Data formats
------------

Axon IDs
~~~~~~~~

A core has 4,096 axons. An axon ID is 12 bits wide (``AW`` = 12): a 6-bit
window in bits 11:6 and a 6-bit offset in bits 5:0. A window is a group of 64
consecutive axons.

Core IDs
~~~~~~~~

The chip has 16 cores. A core ID is 4 bits: bits 3:2 are the group and bits
1:0 the core's place in its group (0 northwest, 1 northeast, 2 southwest,
3 southeast). Engine k of a block serves the core whose ID is
``{GROUP.id, k}``.

Pointer word
~~~~~~~~~~~~

One 32-bit word per source neuron, 512 words per engine.

======== ========= =====================================================
bits     field     meaning
======== ========= =====================================================
9:0      start     index of the neuron's first fan-out entry (0 to 1023)
19:10    count     number of fan-out entries (0 to 1023)
31:20    (free)    stored and read back, not used by the engine
======== ========= =====================================================

Entry i of the list (i = 0 to count-1) is fan-out entry
``(start + i) mod 1024``. Neuron n is held in pointer bank ``n[8]`` at address
``n[7:0]``.

Fan-out entry
~~~~~~~~~~~~~

1,024 entries of 32 bits per engine. Entry e is held in fan-out bank
``e[9]`` at address ``e[8:1]``, in bits 31:0 of the 64-bit word when ``e[0]``
is 0 and in bits 63:32 when it is 1.

======== ========== ====================================================
bits     field      meaning
======== ========== ====================================================
3:0      dest       destination core ID
9:4      offset     first axon of the range, within its window
15:10    window     axon window
21:16    length     number of axons minus one (1 to 64 axons)
31:22    (free)     stored and read back, not used by the engine
======== ========== ====================================================

The entry stands for axons ``offset`` to ``offset + length`` of the window.
A range never leaves its window: axons beyond offset 63 are dropped, and the
engine sets its sticky ``STATUS.clip`` bit. For example offset 60 with length
7 gives axons 60 to 63 of the window and sets ``clip``.

Flit
~~~~

A flit is 96 bits: a 64-bit axon mask and a 32-bit header.

======== ========== ===================================================
bits     field      meaning
======== ========== ===================================================
63:0     mask       bit i set: axon ``{window, i}`` of core ``dest``
67:64    dest       destination core ID
73:68    window     axon window of the mask
77:74    source     core ID of the sending engine
86:78    neuron     source neuron ID of the spike that opened the flit
94:87    sequence   sending engine's flit count, modulo 256
95       parity     timestep parity of the sending engine
======== ========== ===================================================

Every flit carries at least one mask bit. ``sequence`` counts the flits
that the engine has sent since its reset, starting at 0. ``parity`` starts at
0 after reset and toggles at every step token that reaches the engine.

Top level ports
---------------

The external delays are the specification's budgets, counted from the mean
clock arrival at the block's registers. Every input is driven by a
``sg13g2_buf_4`` and every output carries 10 fF.

Neuron cores
~~~~~~~~~~~~

For each core k = 0 to 3 (ports ``core0_*`` to ``core3_*``), on the west edge
for cores 0 and 2 and on the east edge for cores 1 and 3. External delay
3.0 ns.

======================= ===== ====== =========================================
port                    dir   width  function
======================= ===== ====== =========================================
corek_spike_valid       in    1      a spike is offered
corek_spike_id          in    9      source neuron ID
corek_spike_ready       out   1      the engine takes the spike in this cycle
corek_axon_valid        out   4      lane j carries an axon event
corek_axon_id           out   48     lane j's axon ID in bits 12j+11:12j
corek_axon_ready        in    1      the core takes every valid lane
corek_step              out   1      one-cycle step token
corek_done              in    1      one-cycle pulse: the core's step is done
======================= ===== ====== =========================================

A spike is accepted in a cycle where valid and ready are both high. Ready is
registered and does not depend on valid in the same cycle. Axon events are
transferred in a cycle where ``corek_axon_ready`` is high, for every lane
whose valid bit is set. Valid lanes are always the lowest ones (lane 0 first,
pattern 0001, 0011, 0111 or 1111), and lane j holds a lower axon ID than lane
j+1 of the same flit. A transfer carries four events, or all that are left
of its flit when fewer. While ready is low the lanes and IDs hold.

Mesh links
~~~~~~~~~~

One link leaves at the middle of the north edge (``mesh_n_*``) and one at the
middle of the south edge (``mesh_s_*``). External delay 3.4 ns.

======================= ===== ====== =========================================
port                    dir   width  function
======================= ===== ====== =========================================
mesh_l_tx_valid         out   1      a flit is sent to the partner
mesh_l_tx_flit          out   96     the flit
mesh_l_tx_credit        in    1      the partner returns one credit
mesh_l_tx_up            in    1      the partner's receiver is up
mesh_l_rx_valid         in    1      a flit arrives from the partner
mesh_l_rx_flit          in    96     the flit
mesh_l_rx_credit        out   1      one credit is returned to the partner
mesh_l_rx_up            out   1      this block's receiver is up
======================= ===== ====== =========================================

``mesh_l_tx_up`` of one block is wired to ``mesh_l_rx_up`` of its partner,
and so on for the other pairs. Every output is a register. A flit is sent
only against a credit, a credit pulse stands for one freed buffer entry, and
a sender holds at most two credits. The bring-up rules are in the plan's
section on the mesh links.

A credit that arrives while the sender already holds two credits is
spurious, because at a full count the partner's buffer is empty and no
credit can still be on its way. A partner after a partial reset, or a glitch
on ``mesh_l_tx_credit``, can send one. The sender drops it whether or not a
flit leaves in the same cycle, so the count becomes two less the flit sent,
and sets the link's credit error bit in ``LINKST``. A credit is judged in
the cycle it is seen at the port: it is spurious when the sender holds two
credits in that cycle, counting one seen in the cycle before, and it is
ignored and sets nothing when the link is not UP in that cycle. It counts
one cycle later, as every credit does.

Barrier
~~~~~~~

On the south edge. External delay 4.1 ns.

========== ===== ==========================================================
port       dir   function
========== ===== ==========================================================
bar_step   in    one-cycle step token from the chip's timestep controller
bar_done   out   level: the group has finished its step (registered)
========== ===== ==========================================================

``bar_done`` is recomputed in every cycle. It is high when all four core
flags are set, every engine is idle, every crossbar input buffer is empty,
and every crossbar output has all its credits home. A flit that arrives from
a link lowers it again. The controller must start the next step only when
the ``bar_done`` of every group is high in the same cycle.

``bar_step`` in cycle t gives ``corek_step`` in cycle t+2, and ``bar_done``
is low from cycle t+1 until the new step is complete. A ``corek_done``
pulse reaches its flag three cycles later. A core must report done no
earlier than the cycle after it sees ``corek_step``, and a done pulse in
cycles t to t+2 is discarded. A core reset sets the four flags, so after
power-up, or after a reset of one group alone, ``bar_done`` rises as soon as
the group is idle and the controller can start the next step.

AXI4-Lite register port
~~~~~~~~~~~~~~~~~~~~~~~

On the south edge, synchronous to ``cfg_clk``. External delay 7.5 ns of the
15 ns period. 16-bit byte addresses and 32-bit data, no protection signals.

========================================== ====== =====
port                                       dir    width
========================================== ====== =====
s_axil_awvalid, s_axil_awready             in/out 1
s_axil_awaddr                              in     16
s_axil_wvalid, s_axil_wready               in/out 1
s_axil_wdata                               in     32
s_axil_wstrb                               in     4
s_axil_bvalid, s_axil_bready               out/in 1
s_axil_bresp                               out    2
s_axil_arvalid, s_axil_arready             in/out 1
s_axil_araddr                              in     16
s_axil_rvalid, s_axil_rready               out/in 1
s_axil_rdata                               out    32
s_axil_rresp                               out    2
========================================== ====== =====

The port serves one transaction at a time. A write is taken when AWVALID and
WVALID are both high: AWREADY and WREADY rise together for one cycle. A read
is taken when ARVALID is high and no write is taken in the same cycle, so a
write and a read offered together are served write first. The next
transaction is taken only after the response has been accepted.

Responses are OKAY (00), SLVERR (10) or DECERR (11). An address whose bits
1:0 are not zero gives SLVERR and has no effect. An unmapped address gives
DECERR. A register write with WSTRB other than 1111 gives SLVERR and has no
effect; table writes honour every strobe pattern. A write to a read-only
register gives SLVERR.

Clocks, resets and phase
~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ===============================================================
port        dir   function
=========== ===== ===============================================================
clk         in    core clock, 7.5 ns; the scan clock in scan shift
rst_n       in    core clock domain reset, active low, asynchronous input
cfg_rst_n   in    configuration domain reset, active low, asynchronous input
cfg_phase   out   high in the ``clk`` cycle that ends at a ``cfg_clk`` edge (free
                  in ``test_mode``)
=========== ===== ===============================================================

``cfg_clk`` rises with every second rising edge of ``clk``. The AXI4-Lite
master clocks its port on the ``clk`` edges at the end of the cycles in which
``cfg_phase`` is high. ``cfg_phase`` is a register output with a budget of
half the core clock period.

Test
~~~~

=============== ===== ======================================================
port            dir   function
=============== ===== ======================================================
test_mode       in    scan test: clock divider, reset synchronizers and SRAMs bypassed
scan_en         in    scan shift enable, also the clock gates' test enable
scan_in[7:0]    in    scan chain inputs
scan_out[7:0]   out   scan chain outputs
mbist_mode      in    a rising edge starts the memory BIST
mbist_done      out   the last BIST run has finished
mbist_fail      out   the last BIST run found a fault (valid with mbist_done)
=============== ===== ======================================================

Registers
---------

``ID`` sits in the configuration domain. Every other register, and every
table, sits in the core clock domain and is reached over the request bus.

=============== ====== ==== ===============================================
address         name   type function
=============== ====== ==== ===============================================
0x0000          ID     RO   0x534D_4331
0x0004          GROUP  RW   bits 1:0 ``id``: this block's group
0x0008          LINK   RW   bit 0 ``north_en``, bit 1 ``south_en``,
                            bit 2 ``bit0_south``
0x000C          LINKST RO   bit 0 north receiver up, bit 1 north partner up,
                            bit 2 south receiver up, bit 3 south partner up;
                W1C         bit 8 north drop, bit 9 south drop,
                            bit 10 north credit error, bit 11 south
                            credit error (from release 1.4)
0x0010          BAR    RO   bits 3:0 core flags (1111 after reset),
                            bits 7:4 engine idle, bit 8 ``bar_done``,
                            bit 9 timestep parity, bits 31:16 ``steps``
0x0014          BISTC  WO   bit 0 ``start``: writing 1 starts a BIST run
0x0018          BISTS  RO   bit 0 running, bit 1 done, bit 2 fail,
                            bits 31:16 failing memories
0x8000+0x2000k  PTR    RW   engine k pointer word n at +4n (n < 512)
0x8800+0x2000k  STATUS W1C  engine k: bit 0 ``clip``
0x9000+0x2000k  FANOUT RW   engine k fan-out entry e at +4e (e < 1024)
=============== ====== ==== ===============================================

Fields not listed read as 0 and ignore writes. All RW registers reset to 0.

``BAR.steps`` is the number of step tokens that the barrier has taken since
the last core reset, modulo 65,536. It wraps from 0xFFFF to 0 and is 0 after
a core reset. Bit 16 is the count's bit 0, so it always equals bit 9. A
token on ``bar_step`` in cycle t is counted at the clock edge that ends cycle
t+1, so the new count stands from cycle t+2 on, the cycle in which
``corek_step`` is high. A register read takes its data in the core clock
cycle that starts at the ``cfg_clk`` edge where its address handshake
completes (ARVALID and ARREADY both high). A read whose data is taken in
cycle t+2 or later returns the new count, and one taken in cycle t+1 or
earlier the old one. For example, a read taken in the very cycle of the
token (t) returns the count without it.
``BISTC`` reads as 0. In ``BISTS``, bit 16+4k+m stands for memory m of
engine k (m = 0 and 1 pointer banks 0 and 1, m = 2 and 3 fan-out banks 0 and
1). Bits 1 and 2 are ``mbist_done`` and ``mbist_fail``. A start clears
bits 1, 2 and 31:16 and the two ports, which stay low while the run goes on
and take the run's result in the cycle where bit 0 falls. ``mbist_mode`` is
sampled at every ``clk`` edge, and a start needs it low at one sampled edge
and high at the next, so it must stay high for at least one ``clk`` cycle;
it may stay high after that. ``mbist_mode`` is also sampled while the core
domain is in reset, and a rise sampled there starts nothing, so
``mbist_mode`` held high through a core reset starts no run. A level low at
the last edge of the synchronized core reset and high at the next edge
starts one. A rise is judged against the run of the cycle
that ends at the edge where it is first sampled high, as a ``BISTC`` write
is, so a rise first sampled at the edge that ends a run starts nothing. ``LINKST`` is written only to clear its drop
and credit error bits. Writing 1 to such a bit clears it and writing 0
leaves it. A drop or credit error that is set in the same cycle as a write
of 1 clears it stays set, and the core reset clears all four.

GROUP and LINK are held under ``rst_n``, so a configuration reset alone
leaves routing and link state intact. Software sets them before it enables a
link, and changes ``GROUP`` only while no flit is in the block.

Table reads return the stored word. The free bits of pointer words and
fan-out entries are stored as written.

While a BIST run is in progress, table accesses give SLVERR and change
nothing. ``STATUS`` and the other registers are served as usual.

Where requests meet
-------------------

============================================ =================================================
case                                         outcome
============================================ =================================================
AXI write and read offered in one cycle      the write is served first; a read of ``ID``
                                             goes first while a core-domain write waits
                                             for the core domain
table access and spike pipeline, one engine  the table access takes its SRAM cycle; the walker
                                             stalls for that one cycle; no spike is lost
table write and a spike already in flight    per 32-bit word, the spike sees either the old or
                                             the new word, never a mix; which one is free
two inputs for one crossbar output           round-robin; flits of one input to one output stay
                                             in order, order between inputs is free
``bar_step`` and ``core_done`` in one cycle  the step wins: the flag is cleared, the done is
                                             discarded (it belongs to the finished step)
``core_done`` after ``bar_step``, up to the  discarded: it still belongs to the finished step,
cycle where ``core_step`` is high            because the core has not yet seen the new token
``core_done`` of a core whose flag is set    no effect
``bar_step`` while ``bar_done`` is low       the flags are cleared as usual
two entries of one spike, one core and       one flit carries both ranges
window
entries of two spikes, one core and window   two flits, one per spike, whatever the back-pressure
BIST start while a run is in progress        ignored
``bar_step`` and a ``BAR`` read whose data   the read returns the count without that token;
is taken in the same or the next cycle       a read taken two cycles later includes it
BISTC start and ``mbist_mode`` rise together one run
credit error or drop and a ``LINKST`` write   the bit stays set
of 1 to it in one cycle
spurious credit and a flit sent in one cycle  the credit is dropped, the count falls to one
``clip`` and a ``STATUS`` write of 1 in one  the bit stays set
cycle
access in the first cycle after a reset      served; a spike waits one cycle for ready
============================================ =================================================

Resets
------

================================ ==================================================
event                            outcome
================================ ==================================================
``rst_n`` alone                  engines, crossbar, barrier, mesh link state, BIST
                                 controller and GROUP, LINK, LINKST, BAR, BISTS are
                                 reset; flits and spikes in the block are lost;
                                 tables keep their contents; ``cfg_clk`` runs on
                                 unchanged. A request for a core-domain address can
                                 still complete its handshake up to the fourth
                                 ``clk`` edge after ``rst_n`` falls and ends with
                                 SLVERR; from the fifth edge AWREADY and ARREADY
                                 stay low for every core-domain address while the
                                 core domain is in reset. A request whose handshake
                                 came at the first edge or earlier ends with OKAY
                                 if the core domain completed it before its reset,
                                 else with SLVERR. A table write that ends with
                                 SLVERR this way may still have been made
``cfg_rst_n`` alone              the AXI4-Lite port drops any transaction in
                                 progress and gives no response for it; a table or
                                 register access already passed to the core domain
                                 completes there. Routing, link state, traffic and
                                 the core-domain registers (``BAR.steps`` included)
                                 go on; ``cfg_clk`` runs on unchanged
both                             everything above; ``cfg_clk`` follows ``clk``
                                 while both are asserted and divides again after
================================ ==================================================

Both resets are asserted and released on a ``clk`` edge through a
two-stage synchronizer on ``clk``. No port takes a transfer at an edge of
its clock whose previous edge found its domain's synchronized reset
asserted. The spike ready, axon valid and step outputs are low in every
cycle in which the synchronized core reset is asserted. The mesh valid,
credit and up outputs, ``bar_done`` and the AXI ready and valid outputs are
registers that the reset clears, so they are low from the first edge after
it asserts, and a flit that the partner sends before it sees up fall is
lost. The register port admits a request for a core-domain address only at
a ``cfg_clk`` edge that finds the core reset's synchronizer released and
the core domain's request path idle, so a request offered while the core
domain is in reset waits and is served after it. The register port retimes
the configuration reset's synchronizer on ``cfg_clk``: it enters reset at
the first ``cfg_clk`` edge after that synchronizer asserts and leaves it at
the second after it releases. Every ``cfg_clk`` edge that comes one ``clk``
cycle after the previous one therefore falls in the register port's reset:
AWREADY, WREADY, ARREADY, BVALID and RVALID are low after it, and a
handshake at such an edge is dropped with its transaction. In ``test_mode``
the synchronizers are bypassed.

Engine partition ports
----------------------

``smc_engine`` is hardened once and placed four times. It has no parameter
that the top overrides.

The engine's reset is the top's synchronized core reset. The core-side
outputs ``core_spike_ready``, ``core_axon_valid`` and ``core_step`` are low
in every cycle in which ``rst_n`` is low, the first one included. The
crossbar-side outputs (``tx_valid``, ``rx_credit``, ``csr_ack``,
``bar_core_done``, ``bist_fail``) come straight from registers and are low
from the first edge of reset. The crossbar, request hub, barrier and BIST
controller share the reset, so what those outputs carry in the first reset
cycle is dropped at the same edge on both sides.

================== ===== ====== ================================================
port               dir   width  function
================== ===== ====== ================================================
clk                in    1      core clock
rst_n              in    1      synchronized core reset, active low
test_mode          in    1      SRAMs deselected
scan_en            in    1      scan shift, clock gates' test enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
src_core           in    4      core ID of this engine's core
core_spike_valid   in    1      as the top's ``corek_spike_valid``
core_spike_ready   out   1
core_spike_id      in    9
core_axon_valid    out   4
core_axon_id       out   48
core_axon_ready    in    1
core_step          out   1
core_done          in    1
tx_valid           out   1      flit offered to the crossbar (register)
tx_ready           in    1      the crossbar takes it (register at the crossbar)
tx_flit            out   96
rx_valid           in    1      flit from the crossbar (register at the crossbar)
rx_flit            in    96
rx_credit          out   1      one expansion queue entry freed (register)
csr_req            in    1      table or status access, level
csr_write          in    1
csr_addr           in    11
csr_wdata          in    32
csr_wstrb          in    4
csr_ack            out   1      level, held until ``csr_req`` falls
csr_rdata          out   32     valid while ``csr_ack`` is high
bar_step           in    1      step token pulse from the barrier
bar_core_done      out   1      ``core_done``, registered
bar_idle           out   1      ingest, walker, skid buffer, merge buffer and
                                ``tx_`` register are empty (registered)
bist_en            in    1      a BIST run is in progress
bist_sel           in    2      memory under test
bist_men           in    1      memory enable
bist_wen           in    1      write
bist_ren           in    1      read, compared against ``bist_data``
bist_addr          in    8
bist_data          in    1      background bit, written to or expected of all bits
bist_clear         in    1      clears ``bist_fail``
bist_fail          out   4      sticky, one bit per memory
================== ===== ====== ================================================

Request bus
~~~~~~~~~~~

``csr_addr`` selects the target: bit 10 set gives fan-out entry
``csr_addr[9:0]``; bits 10:9 at 00 give pointer word ``csr_addr[8:0]``; 0x200
gives ``STATUS``. ``csr_wstrb`` bit b enables bits 8b+7:8b of a table write.
``csr_wstrb`` applies to table writes. A ``STATUS`` write of 1 in bit 0
clears ``clip`` whatever the strobes.
The requester raises ``csr_req`` with the other request signals stable and
holds it until ``csr_ack`` is high; the engine holds ``csr_ack`` until
``csr_req`` is low. One access is made for each rising edge of ``csr_req``.
The same handshake joins the register port to the core clock domain, so
neither side depends on the phase of ``cfg_clk``.

BIST broadcast
~~~~~~~~~~~~~~

The BIST controller drives the ``bist_`` signals of all four engines from
registers. The engine registers them once more and applies them to the BIST
pins of memory ``bist_sel``, with ``A_BIST_EN`` high for that memory while
``bist_en`` is high. A read's data is compared with ``bist_data`` as it was
in the read's cycle, two cycles later, and a mismatch in any bit sets that
memory's ``bist_fail`` bit. The controller keeps ``bist_men`` low in the
cycle before and the cycle after any change of ``bist_en`` or ``bist_sel``.

While ``bist_en`` is high the engine holds ``core_spike_ready`` low and makes
no functional SRAM access.
