Protocol models
===============

The barrier's completion rule rests on the credit loops of the crossbar and
the mesh links, so we check both protocols with two small Murphi models in
``model/murphi/``. Each model advances every register of the design at one
rule per clock edge, because the link bring-up and the barrier depend on
which signals are registered and for how many cycles. The inputs of a cycle
(core spikes, core done pulses, axon ready, bar_step, resets and link
enables) are chosen freely by the checker. ``make model`` runs
``tools/packages.sh``, which installs the Debian packages ``rumur`` and
``gcc`` where they are missing and the user may install them, and then
``model/murphi/run.sh``, which needs ``rumur`` and a C compiler, installs
nothing and fails when either is missing.

Link model
----------

``link.m`` holds two groups joined by one link in each direction. Each end
runs the DOWN, SYNC, UP and DRAIN state machine of the plan's section on the
mesh links, with its credit count, its flit and credit output registers, its
two-flit input buffer and its up output. Both groups also hold their
barrier: one core flag, the engine's step and done registers, and the
registered ``bar_done``. The timestep controller raises ``bar_step`` to both
groups in a cycle where both ``bar_done`` are high.

In a step, group 0 sends up to three flits to group 1 and group 1 up to one
flit to group 0. A flit waits in the crossbar until its link is UP and a
credit is free. It counts as delivered when it leaves the receiver's input
buffer, which the checker may hold back for any number of cycles. Either
group can be reset at any time, and either link enable can be cleared and
set at any time. A reset clears the group's LINK register, as the interface
states, so the link stays down until the enable is set again.

The model checks these properties.

============== ==============================================================
property       check
============== ==============================================================
ownership      A credit count never exceeds two, a returned credit never
               meets a full count, and a flit never arrives at a full input
               buffer.
data           A flit is delivered at most once. It is lost only if it was in
               flight when a group was reset or a link end left SYNC or UP,
               so a flit sent after the link has recovered is never lost.
order          Flits of one group arrive in the order they were sent.
barrier        While both ``bar_done`` are high, no flit of the step is in
               flight or waiting and both cores have finished.
liveness       From every reachable state the checker can reach a state where
               both ``bar_done`` are high (Rumur's ``liveness``), which also
               rules out a deadlock.
============== ==============================================================

The cases of the specification appear among the explored paths. The partner
resets while the input buffer holds two flits and the sender has no
credits. A link stays disabled with no traffic, and ``bar_done`` still
rises, because a link output that is not UP and has an empty register
counts as home. A flit arrives from the link after the receiving group
raised ``bar_done``, and the sender's own ``bar_done`` covers it until its
credit is home.

Mesh model
----------

``mesh.m`` holds the four groups of the 2x2 mesh. Each group has one engine,
a crossbar with three inputs (engine, bit-0 link, bit-1 link) and three
outputs, and its barrier. Every crossbar input has a two-flit buffer, every
output a register, a credit count and round-robin arbitration, as the plan's
section on the crossbar states. Links are wired from each output register
straight into the partner's input buffer, with the credit returned through a
register. Flits to other groups go by dimension order, first over the bit-0
link and then over the bit-1 link. The engine is reduced to two registers
(E0 to E7, and the ``tx_`` register) in front of the crossbar's input
buffer, its registered ``bar_idle``, and an expansion queue that returns a
credit through ``rx_credit`` for each flit whose events leave. ``bar_done``
is computed from the flag, ``bar_idle``, the input buffers and the credits
of every output exactly as the plan's barrier section gives it.

The cores of groups 0 and 1 each send at most one flit per step, to any
group including their own. Core 0 can hold its axon events back, so flits
queue behind it across the mesh. Core 0 may also pulse ``core_done`` again
after its first pulse, which the interface allows ("no effect").

The model checks these properties.

============== ==============================================================
property       check
============== ==============================================================
ownership      No input buffer or expansion queue overflows, and no returned
               credit meets a full count.
data           Every flit reaches its destination group and is delivered
               once.
barrier        While every ``bar_done`` is high, every core has finished its
               step and no flit is in flight.
lost done      A ``core_done`` that a core gives for its current step is
               never discarded.
deadlock       In every state that holds a flit in flight, some flit, credit
               or event can move in the next cycle. Flits only move forward
               along their route, so every flit is delivered, and with the
               previous property ``bar_done`` rises once the cores are done.
============== ==============================================================

Rumur's own liveness check would not finish on this model within five
minutes, so the deadlock check is this progress invariant instead.

Results
-------

The table gives the runs of ``model/murphi/run.sh`` in one invocation, on 4
threads. The last four rows are expected to find their counterexample, and
the script fails if they don't.

=============== ===================================== =========== ============ ======== ==========================
run             rules                                 states      rules fired  time (s) outcome
=============== ===================================== =========== ============ ======== ==========================
``link``        with both fixes below, WAIT 4         1,668,468   10,861,936   86       no error
``mesh``        with both fixes below, 2 senders      1,325,946   8,903,840    137      no error
``link_plan``   flags cleared by reset, WAIT 2        n/a         n/a          151      liveness violated
``mesh_plan``   no done guard                         n/a         n/a          1        barrier safety fails
``link_broken`` DRAIN left with a full buffer         n/a         n/a          4        credit meets a full count
``mesh_broken`` engine credits left out of bar_done   n/a         n/a          0        barrier safety fails
=============== ===================================== =========== ============ ======== ==========================

The whole script took 7 minutes 20 seconds. Separate runs of the link model
with other WAIT values gave these figures.

======== =========== ======== ========
WAIT     states      time (s) outcome
======== =========== ======== ========
0        338,976     15       no error
1        451,320     22       no error
2        759,308     32       no error
8        4,486,052   232      no error
======== =========== ======== ========

Even with no wait at all the link protocol holds in the model, because the
buffer-empty conditions and the up handshake already order the sessions.
The eight cycles of the plan are margin, which we keep. The regular run
uses four cycles to stay well inside the time limit.

The mesh model with three or four sending cores was cut off at five minutes
with 4,860,000 and 5,670,000 states explored, so the regular run has two.

Counterexamples
---------------

Reset of one group stalls the barrier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the core flags cleared by reset (the plan gives no reset value, and the
BAR register resets), run ``link_plan`` finds a state from which no
``bar_done`` can rise:

#. Both links are UP and the controller raises ``bar_step``.
#. Group 1's core reports its step done, or is still working on it.
#. Group 1 is reset alone. Its flags are cleared and its core gives no
   further ``core_done`` for this step.
#. Group 1's ``bar_done`` stays low, so the controller never raises the
   next ``bar_step``, and every group waits forever.

The same rule leaves no way to start the first step after a chip reset.
The fix is that a reset of the core clock domain sets the four core flags.
The group then raises ``bar_done`` once it is idle, and the next
``bar_step`` clears the flags as usual. Run ``link`` passes with this rule.
The step that the reset hit has lost flits (the drop bits in LINKST show
it), and the model takes the cores of a reset group as reset with it, so
they send nothing more in that step. A core that keeps sending after its
group's reset sends into a lost step.

Test to add: reset one group after all its cores reported done, with flits
queued for its links in the other group. Its ``bar_done`` must rise once it
is idle, the other group's once the link has been re-enabled and its flits
delivered.

A done pulse of the old step completes the new one
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface says that ``bar_step`` wins over a ``core_done`` in the same
cycle. The barrier, however, sees the done one cycle late through the
engine's register, and the core sees the step one cycle late through
``core_step``. Run ``mesh_plan`` finds this sequence:

#. Every ``bar_done`` is high. In cycle t the controller raises
   ``bar_step`` and core 0 pulses ``core_done`` once more for the old step.
#. At the end of cycle t the barrier clears the flags. ``bar_core_done`` of
   engine 0 is high in cycle t+1, when ``core_step`` reaches core 0.
#. At the end of cycle t+1 the barrier sets core 0's flag for the new step.
#. The other cores finish, and every ``bar_done`` is high while core 0 has
   not started its step.

A single done pulse that the core gives in cycle t+1, before it has seen
``core_step``, does the same. The fix is that the barrier ignores
``bar_core_done`` in the cycle of ``bar_step`` and in the two cycles after
it. At the ports this reads: a ``corek_done`` in the cycle of ``bar_step``
or in the cycle in which ``corek_step`` is high is discarded, because it
belongs to the finished step. A done for the new step reaches the barrier
three cycles after ``bar_step`` at the earliest, so none is lost, which the
model checks. Run ``mesh`` passes with this rule.

Test to add: ``corek_done`` pulsed in the cycle of ``bar_step``, and in a
second run in the cycle of ``corek_step``. ``bar_done`` must stay low until
that core pulses done again.

Self-tests
~~~~~~~~~~

Two deliberately broken variants show that the checks catch a known fault.
In ``link_broken`` a link end leaves DRAIN after its wait even with flits of
the old session in its buffer. The partner comes up and loads two credits,
and the late pop of an old flit then returns a credit to a full count. In
``mesh_broken`` the engine outputs are left out of the credits-home term,
which was the plan's first barrier rule, and every ``bar_done`` rises with a
flit in an engine's output register.

Decisions and limits
--------------------

We had to choose these readings where the plan and the interface leave room:

- Outputs between blocks are registers and inputs are used in the cycle
  they arrive, which gives the four-cycle credit loop of the plan.
- ``core_step`` is ``bar_step`` delayed by one register and
  ``bar_core_done`` is ``core_done`` delayed by one register, with no
  further register at the barrier.
- A core registers its outputs, so its first done for a step comes at least
  one cycle after it sees ``core_step``.
- A receiver returns credits for flits popped in every state, DOWN
  included, and a sender counts them only in UP.
- The DOWN timer counts from entry into DOWN, also while the link is
  disabled.
- A reset of one group also resets its cores' work for the step. In the
  model a reset acts between two edges, which is the same as a reset at the
  edge before, as seen from the partner.

These parts of the design are left out:

- The link model abstracts each group's engines and crossbar to a count of
  waiting flits, and a flit is delivered when it leaves the link's input
  buffer. Only one core per group is modelled, and traffic is limited to
  three flits one way and one flit the other way per step.
- The mesh model keeps every link UP, so resets and link enables are
  covered only by the link model. Each group has one engine standing for
  four, with two engine credits instead of eight. Only two cores send, one
  flit each per step, at most one core acts in a cycle, and only core 0
  holds back events or repeats its done. A core does not spike and report
  done in the same cycle.
- Order between flits of one source is checked over the link only. In the
  crossbar every path from one input to one output is a FIFO.
- The merge buffer, the walker, the register port and BIST are not
  modelled.
