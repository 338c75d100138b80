Credit error patch of release 1.3's final top
=============================================

make eco-patch writes this folder from release 1.3's final top. Nothing in
it is committed.

1_patch.odb, 1_patch.def
    Release 1.3's 6_final.odb with the patch: spares rewired, no cell added,
    removed, moved or resized, and every wire of release 1.3 kept except on
    the changed nets, whose wires are removed. New nets have no wires.
1_patch.v
    Netlist of the patched top, for the proofs.
touched_nets.tsv
    Every net whose pins the patch changed (format below).
spares_used.tsv
    Each spare taken: its cell, cluster and place, the patch cell that it
    became, its farthest pin and its connections.
flag_flops.txt
    Flag, spare flop, anchor register and the register of the target that
    the flop stands for.
clock_check_slow.txt, clock_check_fast.txt
    Clock arrival of each flag flop against its anchor, one corner a session.
timing_before_route.rpt
    Slack of every end that a touched net reaches, release 1.3 against the
    patch, slow setup and fast hold.
changed_registers.txt, proof_target.txt, proof_rtl.txt
    Register comparison of the release and the target netlists, the patched
    netlist against the target, and eqcheck of the patched netlist against
    the patched RTL.

touched_nets.tsv
----------------

Tab separated, one line for each pin that joined or left a net. Lines that
start with '#' are comments. Columns:

    net       net name as 1_patch.def and odb's getName give it (brackets
              escaped with a backslash, as in u_link_north.credits\[0\])
    kind      new      the net is not in release 1.3 (every pin is listed
                       as added); route it whole
              changed  the net is in release 1.3 and lost pins, or lost and
                       gained pins (an old data net moved off a gate, a
                       cluster's tie net); its wires are gone, route it anew
                       from its present pins
              branch   the net is in release 1.3 and only gained loads; keep
                       its wires and vias and route a branch to each added pin
    change    added or removed
    instance  cell instance as in 1_patch.def (escaped like the net)
    pin       pin of the cell (A, B, A0, S, D, Y, X and so on)

Every touched net has at least one line, and a net's kind is the same on all
its lines. Nets that are not listed keep their pins and wires exactly. No
port changes. New columns, if any, will only be added at the right.
