Grant hold (CONTROL bit 1) in the pipeline model.

A rule sets or clears the hold between two cycles, in any state, and the first-K window register follows it at the
end of each cycle, so a pick can still be loaded in the cycle after the write. While the window is empty, grant issue
considers no entry and clears no pending bit. Two invariants are added: an entry whose offset is above its flow's
allowance is pending or waits in the grant register, so no grant that is due is lost; and the sender takes at most
two grants after the write that sets the hold, the one in the grant register and one picked in the next cycle. The
model has no pe_tx register, which the specification counts in the same bound.

PICK_ONLY_HOLD = 1 gives the rejected form, in which the hold stops only the load of the pick and grant issue still
clears the pending bit. The makefile runs a copy with that setting and requires the first invariant to fail.

With the hold, the pipeline model at totals of 1 to 3 packets and a grant window of 2 took 433 s on 2 threads, past
the 300-second limit. Its totals are cut to 1 to 2 packets and its grant window to 1 packet, so that an offset can
still rise while the hold keeps its grant pending.

--- a/model/Makefile
+++ b/model/Makefile
@@ -5,7 +5,7 @@
 
 .PHONY: all clean
 .SECONDARY:
-all: $(MODELS:%=$(OUT)/%.log)
+all: $(MODELS:%=$(OUT)/%.log) $(OUT)/tgen_pipeline_pick_only.log
 
 $(OUT)/%.c: %.m
 	mkdir -p $(OUT)
@@ -22,5 +22,22 @@
 	mv $@.part $@
 	tail -n 3 $@
 
+# a grant hold that stops only the pick must break the grant invariant
+$(OUT)/tgen_pipeline_pick_only.m: tgen_pipeline.m
+	mkdir -p $(OUT)
+	sed 's/^  PICK_ONLY_HOLD: 0;$$/  PICK_ONLY_HOLD: 1;/' $< > $@
+	grep -q '^  PICK_ONLY_HOLD: 1;$$' $@
+
+$(OUT)/tgen_pipeline_pick_only.c: $(OUT)/tgen_pipeline_pick_only.m
+	rumur --quiet --threads $(THREADS) --output $@ $<
+
+$(OUT)/tgen_pipeline_pick_only.log: $(OUT)/tgen_pipeline_pick_only
+	rm -f $@
+	if timeout $(LIMIT) $< > $@.part 2>&1; then echo "pick-only hold: no error found"; exit 1; fi
+	grep -q 'invariant "a grant due is pending or in the grant register" failed' $@.part || \
+	  { tail -n 40 $@.part; exit 1; }
+	mv $@.part $@
+	grep 'failed' $@
+
 clean:
 	rm -rf $(OUT)
--- a/model/tgen_pipeline.m
+++ b/model/tgen_pipeline.m
@@ -4,9 +4,11 @@
   ENTRIES: 1;
   FIRST_K: 1;
   WINDOW: 4;
-  MAX_TOTAL: 3;
+  MAX_TOTAL: 2;
   MAX_PREFIX: 1;
-  GRANT_WINDOW: 2;
+  GRANT_WINDOW: 1;
+  -- 1 gives a hold that stops only the pick, which loses grants and must fail
+  PICK_ONLY_HOLD: 0;
 
 type
   flow_t: 0..FLOWS - 1;
@@ -77,6 +79,11 @@
   grant_flow: flow_t;
   grant_offset: count_t;
 
+  -- CONTROL bit 1, the first-K window register that follows it one cycle late, grants taken since the hold
+  grant_hold: boolean;
+  window_open: boolean;
+  held_grants: 0..3;
+
   allowance: array [flow_t] of count_t;
 
 function bank(f: flow_t): bank_t;
@@ -251,6 +258,9 @@
   grant_valid := false;
   undefine grant_flow;
   undefine grant_offset;
+  grant_hold := false;
+  window_open := true;
+  held_grants := 0;
 end;
 
 -- trace replay: the open waits for reuse_delay, longer than the pipeline
@@ -267,6 +277,17 @@
   end;
 end;
 
+-- a CONTROL write takes effect at a clock edge, between two cycles
+ruleset hold: boolean do
+  rule "grant hold write"
+    grant_hold != hold
+  ==>
+  begin
+    grant_hold := hold;
+    held_grants := 0;
+  end;
+end;
+
 -- one clock cycle with its inputs: a received descriptor, the tx port taking the grant, a refill pick
 ruleset arrival: arrival_t; take: boolean; pick: 0..FLOWS do
   rule "cycle"
@@ -363,12 +384,15 @@
       grant_valid := false;
       undefine grant_flow;
       undefine grant_offset;
+      if grant_hold & held_grants < 3 then
+        held_grants := held_grants + 1;
+      endif;
     endif;
     issued_valid := false;
     undefine issued;
     if !grant_valid then
       for p: position_t do
-        if !issued_valid & p <= FIRST_K then
+        if !issued_valid & p <= FIRST_K & window_open then
           if active[p].valid & active[p].pending then
             issued_valid := true;
             issued := active[p].flow;
@@ -377,9 +401,11 @@
         endif;
       end;
       if issued_valid then
-        grant_valid := true;
-        grant_flow := issued;
-        grant_offset := issued_offset;
+        if !(PICK_ONLY_HOLD = 1 & grant_hold) then
+          grant_valid := true;
+          grant_flow := issued;
+          grant_offset := issued_offset;
+        endif;
         active[position_of(issued)].pending := false;
       endif;
     endif;
@@ -510,6 +536,9 @@
       endif;
     end;
     slot_first := !slot_first;
+    if PICK_ONLY_HOLD = 0 then
+      window_open := !grant_hold;
+    endif;
   end;
 end;
 
@@ -542,6 +571,16 @@
        active[p].offset = offset_of(reference[active[p].flow]))
   end;
 
+invariant "a grant due is pending or in the grant register"
+  forall p: position_t do
+    (active[p].valid & open[active[p].flow] & active[p].offset > allowance[active[p].flow]) ->
+      (active[p].pending |
+       (grant_valid & grant_flow = active[p].flow & grant_offset = active[p].offset))
+  end;
+
+invariant "at most two grants are taken after the hold takes effect"
+  held_grants <= 2;
+
 invariant "a flow is never both waiting and in the set"
   forall f: flow_t do
     waiting[f] -> (open[f] & position_of(f) = 0)
