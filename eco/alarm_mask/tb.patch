--- a/tb/tic_tb.sv
+++ b/tb/tic_tb.sv
@@ -20,6 +20,7 @@
     localparam logic [7:0] STATUS = 8'h0B;
     localparam logic [7:0] MEMORY_ADDRESS = 8'h0C;
     localparam logic [7:0] WINDOWS = 8'h0D;
+    localparam logic [7:0] ALARM_MASK = 8'h0F;
     localparam logic [7:0] MEMORY_DATA = 8'h10;
     localparam logic [7:0] GAIN = 8'h20;
     localparam logic [7:0] OFFSET = 8'h24;
@@ -1627,6 +1628,515 @@
         idle(12);
     endtask
 
+    // run: alarm mask
+    int resume_offset = -1;
+
+    function automatic void expect_status(int c, logic [15:0] mask, logic [15:0] want, string what);
+        expect_value($sformatf("STATUS %s", what), read_result(c) & mask, want);
+    endfunction
+
+    task automatic expect_change(string what, int lane, output int at);
+        int changed;
+        logic [63:0] prior;
+        next_change(at, changed, prior);
+        expect_value($sformatf("lane of %s", what), 64'(changed), 64'(lane));
+    endtask
+
+    task automatic expect_paused(int cycles, string what);
+        logic [15:0] value;
+        int seen;
+        seen = change_edge.size();
+        idle(cycles);
+        expect_value($sformatf("coefficient changes while paused, %s", what), 64'(change_edge.size() - seen), 64'd0);
+        read_register(STATUS, value);
+        expect_value($sformatf("STATUS while paused, %s", what), value & 16'h000C, 16'h0008);
+    endtask
+
+    // The first resume, by a clearing write alone, gives the edges from the resume edge to the restarted pair's
+    // perturbation. Every later resume must match it, because the specification makes a mask resume act as a clear.
+    task automatic expect_restart(int resume, int lane, logic [63:0] plus, string what);
+        int at;
+        expect_change($sformatf("the pair restarted after %s", what), lane, at);
+        expect_value($sformatf("perturbation of the pair restarted after %s", what), tracked_word, plus);
+        if (resume_offset < 0) begin
+            resume_offset = at - resume;
+            $display("note: a pair restarts %0d edges after the edge that clears its alarm", resume_offset);
+        end else begin
+            expect_value($sformatf("edges from the resume to the restarted perturbation after %s", what), 64'(at - resume),
+                64'(resume_offset));
+        end
+    endtask
+
+    // a pause by an unmasked alarm sampled at edge e in mid-window, perturbation gone from e+3
+    task automatic pause_by_alarm(int e, logic [3:0] bits, int lane, logic [63:0] base, string what);
+        int at;
+        alarm_plan[e] = bits;
+        read_plan(e + 3, STATUS);
+        expect_change($sformatf("the removal by %s", what), lane, at);
+        expect_value($sformatf("edges from %s to the removal", what), 64'(at - e), 64'd3);
+        expect_value($sformatf("lanes after the removal by %s", what), tracked_word, base);
+        expect_status(e + 3, 16'h000C, 16'h0008, $sformatf("at e+3 after %s", what));
+    endtask
+
+    task automatic run_alarm_mask();
+        logic [15:0] value;
+        logic [15:0] windows;
+        logic [15:0] patterns [0:8];
+        logic [15:0] reset_values [0:63];
+        logic [7:0] neighbours [0:7];
+        int loop_delay;
+        int c;
+        int e;
+        int k;
+        int m;
+        int u;
+        int at;
+        int first;
+        int minus_edge;
+        int update_edge;
+        int pair_span;
+        int change;
+        int offset_sum;
+        int correction;
+        int lane;
+        logic [63:0] base;
+        logic [63:0] plus;
+        logic [63:0] prior;
+
+        // reset value and read-back
+        tx_mode = TX_RANDOM;
+        check_register(ALARM_MASK, 16'h0000, 16'hFFFF, "reset value");
+        check_register(8'h0E, 16'h0000, 16'hFFFF, "unused");
+        patterns = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A, 16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'hFFF0};
+        foreach (patterns[i]) begin
+            write_register(ALARM_MASK, patterns[i]);
+            check_register(ALARM_MASK, patterns[i] & 16'h000F, 16'hFFFF, $sformatf("after writing %h", patterns[i]));
+        end
+        write_register(ALARM_MASK, 16'hFFFF);
+        check_register(ALARM_MASK, 16'h000F, 16'hFFFF, "bits 15:4 after writing ffff");
+        check_register(8'h0E, 16'h0000, 16'hFFFF, "unused, with the mask at f");
+
+        // a mask write leaves every other register at its reset value
+        for (int a = 0; a < 64; a++)
+            reset_values[a] = 16'h0000;
+        reset_values[IDENT] = 16'h5410 | 16'(instance_id);
+        reset_values[WINDOW] = 16'h0010;
+        reset_values[STEP_GAIN] = 16'h1404;
+        reset_values[STEP_OFFSET] = 16'h1404;
+        reset_values[STEP_SKEW] = 16'h1404;
+        reset_values[THRESHOLD_HIGH] = 16'h0010;
+        reset_values[OBS_CENTRE] = 16'h0100;
+        reset_values[LOOP_DELAY] = 16'h0040;
+        for (int p = 0; p < 4; p++)
+            reset_values[GAIN + p] = 16'h0400;
+        reset_values[ALARM_MASK] = 16'h000F;
+        for (int a = 0; a < 64; a++)
+            check_register(8'(a), reset_values[a], 16'hFFFF, "with the mask written");
+
+        // writes elsewhere leave the mask alone
+        neighbours = '{8'h0E, 8'h0B, 8'h0D, 8'h1F, 8'h2F, 8'h4F, 8'h8F, 8'hFF};
+        write_register(ALARM_MASK, 16'h0009);
+        foreach (neighbours[i])
+            write_register(neighbours[i], 16'hFFF6);
+        for (int id = 0; id < 8; id++)
+            if (3'(id) != instance_id)
+                write_register(ALARM_MASK, 16'h0006, 3'(id));
+        write_register(ALARM, 16'h000F);
+        check_register(ALARM_MASK, 16'h0009, 16'hFFFF, "after writes to other addresses and instances");
+        check_register(8'h0E, 16'h0000, 16'hFFFF, "unused, after a write");
+
+        // the write takes effect at e+2, so a read at e+2 returns the old mask and one at e+3 the new
+        c = edge_count + 4;
+        write_at(c, ALARM_MASK, 16'h0006);
+        read_plan(c + 2, ALARM_MASK);
+        read_plan(c + 4, ALARM_MASK);
+        wait_edge(c + 5);
+        expect_value("ALARM_MASK read with its data word at e+2", read_result(c + 2), 16'h0009);
+        expect_value("ALARM_MASK read with its data word at e+4", read_result(c + 4), 16'h0006);
+        c = edge_count + 4;
+        write_at(c, ALARM_MASK, 16'h000B);
+        read_plan(c + 3, ALARM_MASK);
+        wait_edge(c + 4);
+        expect_value("ALARM_MASK read with its data word at e+3", read_result(c + 3), 16'h000B);
+
+        // masked alarms still set, hold and clear their sticky bits
+        write_register(ALARM_MASK, 16'h0000);
+        measure_alarm_latency();
+        write_register(ALARM_MASK, 16'h000F);
+        for (int p = 0; p < 4; p++) begin
+            c = edge_count + 4;
+            alarm_plan[c] = 4'(1 << p);
+            read_plan(c + 1 + p % 2, ALARM);
+            wait_edge(c + 3);
+            expect_value($sformatf("masked ALARM bit %0d read %0d edges after its alarm", p, 1 + p % 2), read_result(c + 1 + p % 2),
+                (p % 2 == 1) ? 16'(1 << p) : 16'h0000);
+            idle(20);
+            check_register(ALARM, 16'(1 << p), 16'hFFFF, "masked alarm held");
+            write_register(ALARM, 16'h000F & ~16'(1 << p));
+            check_register(ALARM, 16'(1 << p), 16'hFFFF, "masked alarm after clearing the other bits");
+            write_register(ALARM, 16'(1 << p));
+            check_register(ALARM, 16'h0000, 16'hFFFF, "masked alarm cleared");
+        end
+        c = edge_count + 6;
+        plan_alarm_and_clear(c, 4'h6);
+        wait_edge(c + 4);
+        check_register(ALARM, 16'h0006, 16'hFFFF, "masked alarm and clear on one edge");
+        write_register(ALARM, 16'h000F);
+        check_register(STATUS, 16'h0000, 16'hFFFF, "masked alarms with adaptation off");
+
+        // engine: constant frames and a fixed transmit cycle, as in the collisions run
+        edge_params[0] = '1;
+        $readmemh("tests/cases/edges/params.hex", edge_params);
+        if (record_count("edges/params.hex", 128'(edge_params[0]), 15) != 12)
+            fail("edges/params.hex must hold 12 records");
+        if (failures > 0 || alarm_latency < 0)
+            return;
+        loop_delay = int'(edge_params[5]);
+
+        // reset with the mask set, adaptation off
+        write_register(ALARM_MASK, 16'h000F);
+        obs_quiet();
+        plan_reset(edge_count + 3, 4);
+        read_plan(reset_release + 4, ALARM_MASK);
+        wait_edge(reset_first + 2);
+        tx_mode = TX_RANDOM;
+        wait_edge(reset_release + 5);
+        expect_value("ALARM_MASK in the first read after a reset", read_result(reset_release + 4), 16'h0000);
+        write_register(WINDOW, 16'h0010);
+        write_register(STEP_GAIN, 16'h1408);
+        write_register(STEP_OFFSET, 16'h0B10);
+        write_register(STEP_SKEW, 16'h1404);
+        write_register(LOOP_DELAY, 16'(loop_delay));
+        tx_mode = TX_PATTERN;
+        idle(30);
+        tracked_word = dac_last;
+        change_edge.delete();
+        change_word.delete();
+        dac_tracking = 1;
+        last_update_edge = -1;
+
+        edge_observing = 1;
+        fork
+            edge_frames();
+            begin
+                idle(600);
+                base = tracked_word;
+                write_register(ALARM_MASK, 16'h0002);
+                write_register(CONTROL, 16'h0001);
+
+                // masked alarm line 1 chattering in the first classification window
+                c = edge_count + 40;
+                for (int i = 0; i < 8; i++)
+                    alarm_plan[c + 16 * i] = 4'h2;
+                wait_edge(c + 130);
+                check_register(ALARM, 16'h0002, 16'hFFFF, "masked alarm in a classification window");
+                check_register(STATUS, 16'h0000, 16'h000F, "masked alarm in a classification window");
+
+                // unmasked in mid-classification: PAUSED from m+1, the window abandoned
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0000);
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                wait_edge(m + 4);
+                expect_status(m + 1, 16'h000F, 16'h0000, "at m+1 after an unmask in a classification window");
+                expect_status(m + 3, 16'h000F, 16'h0008, "at m+3 after an unmask in a classification window");
+                expect_paused(1500, "unmasked in a classification window");
+                check_register(STATUS, 16'h0008, 16'h000F, "no map written while paused in the first classification");
+
+                // masked again: PAUSED clears at m+1 and the window runs again from its start
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0002);
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                wait_edge(m + 4);
+                expect_status(m + 1, 16'h000C, 16'h0008, "at m+1 after masking the set bit");
+                expect_status(m + 3, 16'h0008, 16'h0000, "at m+3 after masking the set bit");
+                expect_change("pair 0, plus", 0, at);
+                expect_value("a full classification window between the resume and pair 0",
+                    64'(at - m >= loop_delay + 512), 64'd1);
+                plus = tracked_word;
+
+                // pair 0 runs through a chattering masked alarm, its sticky bit set all the while
+                for (int i = 0; i < 300; i++)
+                    alarm_plan[at + 100 + 5 * i] = 4'h2;
+                read_plan(at + 400, ALARM);
+                read_plan(at + 410, STATUS);
+                wait_edge(at + 411);
+                expect_value("ALARM with a masked line chattering in pair 0", read_result(at + 400), 16'h0002);
+                expect_status(at + 410, 16'h00FC, 16'h0004, "in pair 0 with a masked alarm");
+                expect_change("pair 0, minus", 0, minus_edge);
+                expect_value("pair 0 perturbed, not abandoned, through a masked alarm",
+                    64'(tracked_word !== base && tracked_word !== plus), 64'd1);
+                read_plan(minus_edge + 300, STATUS);
+                wait_edge(minus_edge + 301);
+                expect_status(minus_edge + 300, 16'h00FC, 16'h0004, "in pair 0's minus window with a masked alarm");
+                expect_change("pair 0, update", 0, update_edge);
+                expect_value("change made by pair 0", 64'(lane_value(tracked_word, 0) - lane_value(base, 0)), 64'd0);
+                pair_span = update_edge - minus_edge;
+                $display("note: update edge %0d edges after the minus perturbation", pair_span);
+                expect_change("pair 1, plus", 1, at);
+                expect_value("edges from pair 0's update to pair 1's perturbation", 64'(at - update_edge), 64'd5);
+                plus = tracked_word;
+                check_register(STATUS, 16'h0014, 16'h00FC, "in pair 1 with a masked alarm");
+
+                // an unmasked alarm beside the masked bit, cleared by a write alone
+                pause_by_alarm(at + 300, 4'h8, 1, base, "alarm 3 with bit 1 masked");
+                k = edge_count + 100;
+                write_at(k - 2, ALARM, 16'h0008);
+                read_plan(k + 1, STATUS);
+                read_plan(k + 3, STATUS);
+                wait_edge(k + 4);
+                expect_status(k + 1, 16'h0008, 16'h0008, "at k+1 after clearing the unmasked bit");
+                expect_status(k + 3, 16'h0008, 16'h0000, "at k+3 after clearing the unmasked bit");
+                expect_restart(k, 1, plus, "a clearing write");
+                check_register(ALARM, 16'h0002, 16'hFFFF, "masked bit still set after the clear of another");
+
+                // clearing write, then a mask write two edges later: resumed at the clearing edge
+                pause_by_alarm(edge_count + 300, 4'h8, 1, base, "alarm 3 again");
+                k = edge_count + 100;
+                write_at(k - 2, ALARM, 16'h0008);
+                write_at(k, ALARM_MASK, 16'h000A);
+                read_plan(k + 2, STATUS);
+                wait_edge(k + 3);
+                expect_status(k + 2, 16'h0008, 16'h0000, "at k+2, clear then mask");
+                expect_restart(k, 1, plus, "a clearing write followed by a mask write");
+                write_register(ALARM_MASK, 16'h0002);
+
+                // mask write, then a clearing write two edges later: resumed at the mask edge
+                pause_by_alarm(edge_count + 300, 4'h4, 1, base, "alarm 2");
+                m = edge_count + 100;
+                write_at(m - 2, ALARM_MASK, 16'h0006);
+                write_at(m, ALARM, 16'h0004);
+                read_plan(m + 2, STATUS);
+                wait_edge(m + 3);
+                expect_status(m + 2, 16'h0008, 16'h0000, "at m+2, mask then clear");
+                expect_restart(m, 1, plus, "a mask write followed by a clearing write");
+                check_register(ALARM, 16'h0002, 16'hFFFF, "after mask then clear");
+                write_register(ALARM_MASK, 16'h0002);
+
+                // unmask two edges before the update edge: the pair is abandoned and runs again
+                expect_change("pair 1, minus", 1, minus_edge);
+                u = minus_edge + pair_span;
+                m = u - 2;
+                write_at(m - 2, ALARM_MASK, 16'h0000);
+                read_plan(m, STATUS);
+                read_plan(m + 2, STATUS);
+                expect_change("the removal by an unmask at u-2", 1, at);
+                expect_value("edge of the removal by an unmask at u-2", 64'(at - m), 64'd2);
+                expect_value("lanes after an unmask at u-2", tracked_word, base);
+                expect_status(m, 16'h00FC, 16'h0014, "at m in pair 1, unmask at u-2");
+                expect_status(m + 2, 16'h000C, 16'h0008, "at m+2 in pair 1, unmask at u-2");
+                expect_paused(200, "unmasked at u-2");
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0002);
+                expect_restart(m, 1, plus, "an unmask at u-2 and a mask");
+
+                // unmask one edge before the update edge: the update stands and the next pair waits
+                expect_change("pair 1, minus", 1, minus_edge);
+                u = minus_edge + pair_span;
+                m = u - 1;
+                write_at(m - 2, ALARM_MASK, 16'h0000);
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                expect_change("pair 1, update", 1, at);
+                expect_value("update edge with an unmask at u-1", 64'(at), 64'(u));
+                expect_status(m + 1, 16'h00FC, 16'h0014, "at m+1 in pair 1, unmask at u-1");
+                expect_status(m + 3, 16'h000C, 16'h0008, "at m+3 in pair 1, unmask at u-1");
+                expect_paused(400, "unmasked at u-1, next pair waiting");
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0002);
+                expect_change("pair 2 after an update that an unmask followed", 2, at);
+                $display("note: the pair after a kept update starts %0d edges after the resume", at - m);
+                plus = tracked_word;
+                check_register(STATUS, 16'h0024, 16'h00FC, "pair 2 after the update kept");
+
+                // alarm sampled at m-1 on the bit that the mask write covers: set at m, never seen by the engine
+                m = at + 300;
+                write_at(m - 2, ALARM_MASK, 16'h0003);
+                alarm_plan[m - 1] = 4'h1;
+                read_plan(m, ALARM);
+                read_plan(m + 2, ALARM);
+                read_plan(m + 4, STATUS);
+                wait_edge(m + 300);
+                expect_value("ALARM at m, alarm sampled at m-1", read_result(m), 16'h0002);
+                expect_value("ALARM at m+2, alarm sampled at m-1", read_result(m + 2), 16'h0003);
+                expect_status(m + 4, 16'h00FC, 16'h0024, "at m+4, alarm sampled at m-1");
+                expect_value("coefficient changes after an alarm at m-1", 64'(change_edge.size()), 64'd0);
+                check_register(STATUS, 16'h00FC, 16'h0024, "pair 2 still running after an alarm at m-1");
+                write_register(ALARM, 16'h0001);
+                write_register(ALARM_MASK, 16'h0002);
+                expect_change("pair 2, minus after an alarm at m-1", 2, minus_edge);
+                expect_value("pair 2 perturbed, not abandoned, after an alarm at m-1", 64'(tracked_word !== base), 64'd1);
+
+                // alarm sampled at m-2: PAUSED for one cycle from m, base from m+1, pair restarted as after a clear at m
+                m = minus_edge + 300;
+                write_at(m - 2, ALARM_MASK, 16'h0003);
+                alarm_plan[m - 2] = 4'h1;
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                expect_change("the removal by an alarm at m-2", 2, at);
+                expect_value("edge of the removal by an alarm at m-2", 64'(at - m), 64'd1);
+                expect_value("lanes after an alarm at m-2", tracked_word, base);
+                expect_status(m + 1, 16'h000C, 16'h0008, "at m+1, alarm sampled at m-2");
+                expect_status(m + 3, 16'h0008, 16'h0000, "at m+3, alarm sampled at m-2");
+                expect_restart(m, 2, plus, "an alarm at m-2 masked at m");
+                write_register(ALARM, 16'h0001);
+                write_register(ALARM_MASK, 16'h0002);
+                m = edge_count + 300;
+                write_at(m - 2, ALARM_MASK, 16'h0003);
+                alarm_plan[m - 2] = 4'h1;
+                read_plan(m, STATUS);
+                read_plan(m + 2, STATUS);
+                expect_change("the removal by an alarm at m-2", 2, at);
+                expect_value("edge of the removal by an alarm at m-2", 64'(at - m), 64'd1);
+                expect_status(m, 16'h00FC, 16'h0024, "at m, alarm sampled at m-2");
+                expect_status(m + 2, 16'h0008, 16'h0000, "at m+2, alarm sampled at m-2");
+                expect_restart(m, 2, plus, "an alarm at m-2 masked at m");
+                write_register(ALARM, 16'h0001);
+                write_register(ALARM_MASK, 16'h0002);
+
+                // unmask at m and an alarm of another bit sampled at m-1 act together
+                m = edge_count + 300;
+                write_at(m - 2, ALARM_MASK, 16'h0000);
+                alarm_plan[m - 1] = 4'h8;
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                expect_change("the removal by an unmask and an alarm", 2, at);
+                expect_value("edge of the removal by an unmask at m and an alarm at m-1", 64'(at - m), 64'd2);
+                expect_value("lanes after an unmask and an alarm", tracked_word, base);
+                expect_status(m + 1, 16'h00FC, 16'h0024, "at m+1, unmask and alarm");
+                expect_status(m + 3, 16'h000C, 16'h0008, "at m+3, unmask and alarm");
+                write_register(ALARM, 16'h0008);
+                check_register(ALARM, 16'h0002, 16'hFFFF, "unmasked bit 1 left set");
+                expect_paused(300, "bit 1 unmasked and set after the clear of bit 3");
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0002);
+                expect_restart(m, 2, plus, "masking bit 1 again");
+
+                // a mask write that leaves a set bit unmasked keeps the pause
+                pause_by_alarm(edge_count + 300, 4'h9, 2, base, "alarms 0 and 3");
+                m = edge_count + 10;
+                write_at(m - 2, ALARM_MASK, 16'h0003);
+                read_plan(m + 2, STATUS);
+                wait_edge(m + 3);
+                expect_status(m + 2, 16'h000C, 16'h0008, "at m+2 with bit 3 left unmasked");
+                expect_paused(400, "bit 3 left unmasked");
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h000B);
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                wait_edge(m + 4);
+                expect_status(m + 1, 16'h000C, 16'h0008, "at m+1 after masking every set bit");
+                expect_status(m + 3, 16'h0008, 16'h0000, "at m+3 after masking every set bit");
+                expect_restart(m, 2, plus, "masking every set bit");
+                check_register(ALARM, 16'h000B, 16'hFFFF, "masked bits held");
+                write_register(ALARM, 16'h0009);
+                write_register(ALARM_MASK, 16'h0002);
+
+                // the rest of the round with the masked bit still set
+                for (int i = 0; i < 40; i++)
+                    alarm_plan[edge_count + 500 + 397 * i] = 4'h2;
+                offset_sum = 0;
+                last_update_edge = -1;
+                follow_pair(2, 1'b1, base, minus_edge, update_edge, change);
+                for (int i = 3; i < 11; i++) begin
+                    follow_pair(i, 1'b0, base, minus_edge, update_edge, change);
+                    if (i >= 4 && i < 8)
+                        offset_sum = offset_sum + change;
+                end
+                expect_change("pair 11, plus", 3, at);
+                expect_value("edges from pair 10's update to pair 11's perturbation", 64'(at - update_edge), 64'd5);
+                check_register(ALARM, 16'h0002, 16'hFFFF, "masked bit held over the round");
+                check_register(STATUS, 16'h00B4, 16'h00FC, "pair 11 with the masked bit set");
+
+                // unmask in the mean correction: it finishes, then the engine pauses instead of the restart
+                expect_change("pair 11, minus", 3, minus_edge);
+                u = minus_edge + pair_span;
+                m = u + 7;
+                write_at(m - 2, ALARM_MASK, 16'h0000);
+                read_plan(m + 2, STATUS);
+                expect_change("pair 11, update", 3, at);
+                expect_value("pair 11's update edge", 64'(at), 64'(u));
+                correction = (offset_sum >= 0) ? offset_sum / 4 : -((3 - offset_sum) / 4);
+                expect_value("offset correction of the round is not zero", 64'(correction != 0), 64'd1);
+                for (int p = 0; p < 4 && correction != 0; p++) begin
+                    next_change(at, lane, prior);
+                    expect_value("lane of the mean correction", 64'(lane), 64'(p));
+                    expect_value($sformatf("edge of the mean correction of OFFSET%0d with an unmask at u+7", p), 64'(at - u),
+                        64'(10 + p));
+                    expect_value("mean correction", 64'(lane_value(tracked_word, p) - lane_value(prior, p)), 64'(-correction));
+                end
+                expect_status(m + 2, 16'h000C, 16'h0008, "at m+2, unmask in the mean correction");
+                expect_paused(1500, "unmasked in the mean correction");
+                check_register(STATUS, 16'h010A, 16'hFF0E, "round counted, paused at its end");
+                base = tracked_word;
+
+                // masked again: the classification window runs from its start
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0002);
+                wait_edge(m + 20);
+                read_register(WINDOWS, windows);
+                value = windows;
+                while (value == windows && edge_count < m + 3000)
+                    read_register(WINDOWS, value);
+                expect_value("windows completed by round 2's classification", 64'(value - windows), 64'd1);
+                expect_value("a full classification window between the resume and its completion",
+                    64'(edge_count - m >= loop_delay + 512), 64'd1);
+
+                // unmask while the classifier writes the map: the map is finished, and the pause comes before pair 0
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0000);
+                read_plan(m + 2, STATUS);
+                wait_edge(m + 3);
+                expect_status(m + 2, 16'h000C, 16'h0008, "at m+2, unmask while the map is written");
+                expect_paused(600, "unmasked while the map is written");
+                check_register(STATUS, 16'h0108, 16'hFF0E, "map of round 2 written before the pause");
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0002);
+                expect_change("round 2, pair 0", 0, at);
+                $display("note: round 2's pair 0 starts %0d edges after the resume", at - m);
+                expect_value("round 2's pair 0 without another classification window", 64'(at - m < loop_delay + 512), 64'd1);
+                check_register(STATUS, 16'h0105, 16'hFFFF, "round 2, pair 0");
+                dac_tracking = 0;
+
+                // reset with the mask set and alarm line 0 held high through it
+                write_register(ALARM_MASK, 16'h000F);
+                first = edge_count + 10;
+                for (int i = 0; i < 60; i++)
+                    alarm_plan[first - 4 + i] = 4'h1;
+                plan_reset(first, 5);
+                read_plan(reset_release + 4, ALARM_MASK);
+                wait_edge(reset_release + 5);
+                expect_value("ALARM_MASK in the first read after a reset with the mask set", read_result(reset_release + 4),
+                    16'h0000);
+                check_register(ALARM, 16'h0001, 16'hFFFF, "alarm line high after the reset");
+                write_register(LOOP_DELAY, 16'(loop_delay));
+                wait_edge(first + 60);
+                tracked_word = dac_last;
+                change_edge.delete();
+                change_word.delete();
+                dac_tracking = 1;
+                write_register(CONTROL, 16'h0001);
+                check_register(STATUS, 16'h0008, 16'h000F, "paused again after the reset");
+                expect_paused(600, "alarm set after the reset");
+                m = edge_count + 6;
+                write_at(m - 2, ALARM_MASK, 16'h0001);
+                read_plan(m + 1, STATUS);
+                read_plan(m + 3, STATUS);
+                wait_edge(m + 4);
+                expect_status(m + 1, 16'h000C, 16'h0008, "at m+1, mask after the reset");
+                expect_status(m + 3, 16'h0008, 16'h0000, "at m+3, mask after the reset");
+                expect_change("pair 0 after the reset", 0, at);
+                expect_value("a full classification window between the mask and pair 0 after the reset",
+                    64'(at - m >= loop_delay + 512), 64'd1);
+                check_register(ALARM, 16'h0001, 16'hFFFF, "masked bit held after the reset");
+                edge_observing = 0;
+            end
+        join
+        dac_tracking = 0;
+        idle(12);
+    endtask
+
     // main
     initial begin
         int latency;
@@ -1667,6 +2177,10 @@
                 max_edges = 200000;
                 min_checks = 500;
             end
+            "alarm_mask": begin
+                max_edges = 120000;
+                min_checks = 300;
+            end
             default: begin
                 $display("BENCH FAIL unknown test %s", test_name);
                 $finish;
@@ -1691,6 +2205,7 @@
                 run_loop();
                 run_edges();
             end
+            "alarm_mask": run_alarm_mask();
             default: run_loop();
         endcase
 
