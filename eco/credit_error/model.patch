diff -ruN a/model/murphi/link.m b/model/murphi/link.m
--- a/model/murphi/link.m
+++ b/model/murphi/link.m
@@ -7,6 +7,7 @@
   QUOTA: 3;              -- the larger of the two
   FLAGS_AT_RESET: true;  -- core flags after reset; false is the plan as written
   BROKEN: 0;             -- 1 leaves DRAIN without waiting for the input buffer
+  DISCARD: 2;            -- 2 drops a credit at a full count, 1 only when no flit leaves, 0 counts it
 
 type
   group: 0..1;
@@ -28,6 +29,7 @@
     buffer: array[0..1] of seqnum;
     fill: 0..2;
     credit_out: boolean;
+    extra: boolean;            -- credit_out is one too many, from a faulty partner
     made: count;               -- flits the core has made this step
     waiting: count;            -- made but not yet sent, held in the crossbar
     core: corestate;
@@ -107,6 +109,7 @@
   undefine s.buffer;
   s.fill := 0;
   s.credit_out := false;
+  s.extra := false;
   s.waiting := 0;
   s.core := FIN;
   s.step_reg := false;
@@ -125,6 +128,7 @@
   partner_up: boolean;
   empty: boolean;
   send: boolean;
+  spurious: boolean;
   next: linkstate;
   head: seqnum;
 begin
@@ -155,9 +159,15 @@
   endif;
 
   -- sender
+  -- A count of two means that no credit is owed, so only a faulty partner
+  -- returns one then, whether or not a flit leaves in the same cycle. The
+  -- design drops it and sets a sticky flag. The flag is left out here: it
+  -- changes nothing in the protocol and took the states from 1.8 to 6.8
+  -- million, past the time limit.
   send := s.link = UP & s.credits > 0 & s.waiting > 0;
-  if s.link = UP & p.credit_out then
-    assert s.credits < 2 | send "credit returned to a full count";
+  spurious := s.link = UP & p.credit_out & s.credits = 2;
+  if spurious then
+    assert p.extra "credit returned to a full count";
   endif;
   undefine s.tx;
   if send then
@@ -167,6 +177,8 @@
   endif;
   if next = UP & s.link != UP then
     s.credits := 2;
+  elsif next = UP & spurious & (DISCARD = 2 | DISCARD = 1 & !send) then
+    s.credits := 2 - (send ? 1 : 0);
   elsif next = UP then
     s.credits := s.credits - (send ? 1 : 0) + (p.credit_out ? 1 : 0);
   else
@@ -175,6 +187,7 @@
 
   -- receiver: delivery from the buffer head, then arrival at its tail
   s.credit_out := false;
+  s.extra := false;
   if take & s.fill > 0 then
     head := s.buffer[0];
     assert fates[partner(g)][head] = FLY | fates[partner(g)][head] = RISK "flit delivered twice or after its loss";
@@ -311,6 +324,17 @@
   begin
     groups[g].enable := true;
   end;
+
+  -- A partner after a partial reset, or a glitch on the credit wire, returns
+  -- a credit that stands for no freed entry.
+  rule "extra credit at a full count"
+    !groups[g].credit_out &
+    groups[partner(g)].link = UP & groups[partner(g)].credits = 2
+  ==>
+  begin
+    groups[g].credit_out := true;
+    groups[g].extra := true;
+  end;
 end;
 
 -- Both groups idle after a finished step, links not yet enabled
@@ -325,6 +349,7 @@
     groups[g].credits := 0;
     groups[g].fill := 0;
     groups[g].credit_out := false;
+    groups[g].extra := false;
     groups[g].made := 0;
     groups[g].waiting := 0;
     groups[g].core := FIN;
diff -ruN a/model/murphi/run.sh b/model/murphi/run.sh
--- a/model/murphi/run.sh
+++ b/model/murphi/run.sh
@@ -19,7 +19,8 @@
 failures=0
 
 # run NAME MODEL EXPECT [SED-EXPRESSION...]
-# EXPECT is "pass", or the message of the counterexample that must be found.
+# EXPECT is "pass", or an extended regular expression for the message of the
+# counterexample that must be found.
 run() {
     name=$1
     model=$2
@@ -67,7 +68,7 @@
             failures=$((failures + 1))
         fi
     else
-        if [ "$status" -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
+        if [ "$status" -ne 0 ] && grep -qE "$expect" "$out/$name.log"; then
             echo "PASS: $name: counterexample found as expected ($expect) in $seconds s"
         else
             echo "FAIL: $name: expected counterexample '$expect' not found (exit $status)"
@@ -87,6 +88,16 @@
 run mesh_plan mesh.m 'invariant "bar_done of every group only when the step is delivered" failed' \
     's/^  DONE_GUARD: true;/  DONE_GUARD: false;/'
 
+# An extra credit at a full count, kept when a flit leaves in the same cycle,
+# or counted as release 1.3 does. Counted with a flit leaving, it leaves the
+# count at two for a buffer holding one flit, so either run may end at the
+# full buffer first. Which message the threads find first varies from run to
+# run.
+run link_extra_kept link.m 'flit arrives at a full buffer|credit returned to a full count' \
+    's/^  DISCARD: 2; /  DISCARD: 1; /'
+run link_extra_counted link.m 'write of out-of-range value into s.credits|flit arrives at a full buffer' \
+    's/^  DISCARD: 2; /  DISCARD: 0; /'
+
 # Deliberately broken rules, to show that the checks catch them
 run link_broken link.m 'credit returned to a full count' \
     's/^  BROKEN: 0;/  BROKEN: 1;/'
