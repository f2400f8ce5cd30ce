diff -ruN a/tb/tru_tb.sv b/tb/tru_tb.sv
--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -568,6 +568,18 @@
         throughput_on        = 1'b0;
         throughput_cycles    = 0;
         throughput_words     = 0;
+        equalizer_on         = 1'b0;
+        equalizer_tracking   = 1'b0;
+        equalizer_r0         = 0;
+        equalizer_reference  = 0.0;
+        equalizer_rotation   = 0.0;
+        equalizer_peak       = 0.0;
+        equalizer_sum        = 0.0;
+        equalizer_count      = 0;
+        equalizer_slips      = 0;
+        equalizer_gap        = 0;
+        equalizer_longest    = 0;
+        equalizer_index      = 0;
 
         axi_cycle            = 0;
         core_reset_start     = -1;
@@ -630,6 +642,7 @@
             "bandwidth":     selected = 10;
             "training":      selected = 11;
             "restart":       selected = 12;
+            "residual_step": selected = 13;
             default: begin
                 configured = 1'b1;
                 fail($sformatf("unknown test %s", test_name));
@@ -654,5 +667,6 @@
     initial begin wait (selected == 10); test_bandwidth();     finished = 1'b1; end
     initial begin wait (selected == 11); test_training();      finished = 1'b1; end
     initial begin wait (selected == 12); test_restart();       finished = 1'b1; end
+    initial begin wait (selected == 13); test_residual_step(); finished = 1'b1; end
 
 endmodule
diff -ruN a/tb/tru_tb_cases.svh b/tb/tru_tb_cases.svh
--- a/tb/tru_tb_cases.svh
+++ b/tb/tru_tb_cases.svh
@@ -31,9 +31,13 @@
         return 1'b1;
     endfunction
 
+    // The ECO's copy of the project keeps its own cases, named by +cases
     task automatic load_case(input string name);
         string directory;
-        directory = {"tests/cases/", name, "/"};
+        string root;
+        if (!$value$plusargs("cases=%s", root))
+            root = "tests/cases/";
+        directory = {root, name, "/"};
         foreach (case_params[i])
             case_params[i] = '0;
         for (int i = 0; i < CASE_WORDS; i++) begin
diff -ruN a/tb/tru_tb_tests.svh b/tb/tru_tb_tests.svh
--- a/tb/tru_tb_tests.svh
+++ b/tb/tru_tb_tests.svh
@@ -312,10 +312,21 @@
         end
 
         // A full-scale negative residual with KR = 0, and KI = 31 so that
-        // the error adds nothing, drives it to the other rail.
+        // the error adds nothing, drives it to the other rail. The target
+        // is limited to -192 LSB, the applied residual starts at 1/16 of it
+        // and the filter adds 2^-14 of the rest per cycle, so the integral
+        // crosses 2^32 about 970 cycles after the residual steps.
         residual_value  = {1'b1, 12'h800};
         residual_manual = 1'b1;
+        start = cycle;
         write_register(TABLE_ADDRESS + 12'(4 * case_setting), {entry[31:14], 5'd0, 5'd31, entry[3:0]});
+        do
+            read_register(INTEGRAL_ADDRESS, value);
+        while (value !== 32'h8000_0000 && cycle - start < 2000);
+        note($sformatf("INTEGRAL at the negative rail %0d cycles after the residual stepped to -2048", cycle - start));
+        if (cycle - start < 900 || cycle - start > 1100)
+            fail($sformatf("INTEGRAL reached the negative rail %0d cycles after the residual step, expected 900 to 1,100",
+                           cycle - start));
         for (int i = 0; i < 4; i++) begin
             wait_core(60);
             expect_register(INTEGRAL_ADDRESS, 32'h8000_0000, 32'hFFFF_FFFF, "with KR 0 under a negative residual");
@@ -1417,8 +1428,9 @@
     endfunction
 
     // The equalizer sees r0 plus the rotation left on eq_data, measured
-    // against the X angle of the 256 words before the residual starts. With
-    // the default table the loop takes 8/9 of r0 and leaves r0 / 9.
+    // against the X angle of the 256 words before the residual starts. The
+    // residual input filters the step of r0, so over the case the residual
+    // left falls towards r0 / 9 and follows the model's own equalizer.
     task automatic check_residual_split(input real r0, input int residual_start);
         logic [31:0] entry;
         real         sine;
@@ -1427,6 +1439,7 @@
         real         angle;
         real         sum;
         real         left;
+        real         model_left;
         real         predicted;
         int          first;
         int          last;
@@ -1443,13 +1456,20 @@
         sum   = 0.0;
         for (int i = first; i < last; i++)
             sum += r0 + wrap_turn(output_angle(case_seen[i + 1]) - reference);
-        left      = sum / real'(last - first);
-        entry     = default_table(case_setting);
-        predicted = r0 / (1.0 + 2.0 ** real'(int'(entry[8:4]) - int'(entry[13:9])));
+        left = sum / real'(last - first);
+        sum  = 0.0;
+        for (int i = first; i < last; i++)
+            sum += real'($signed(case_residual[i][11:0]));
+        model_left = sum / real'(last - first);
+        entry      = default_table(case_setting);
+        predicted  = r0 / (1.0 + 2.0 ** real'(int'(entry[8:4]) - int'(entry[13:9])));
         $display("FIGURE residual_left %0.2f", left);
-        note($sformatf("residual left at the equalizer %0.2f of %0.0f, predicted %0.2f", left, r0, predicted));
-        if (left < predicted - 5.0 || left > predicted + 5.0)
-            fail($sformatf("residual left at the equalizer %0.2f, expected %0.2f within 5", left, predicted));
+        note($sformatf("residual left at the equalizer %0.2f of %0.0f, model %0.2f, settling towards %0.2f",
+                       left, r0, model_left, predicted));
+        if (left < model_left - 1.0 || left > model_left + 1.0)
+            fail($sformatf("residual left at the equalizer %0.2f, expected the model's %0.2f within 1", left, model_left));
+        if (left < predicted || left > r0)
+            fail($sformatf("residual left at the equalizer %0.2f, expected between %0.2f and %0.0f", left, predicted, r0));
     endtask
 
     task automatic test_residual();
@@ -1474,6 +1494,260 @@
     endtask
 
     // ------------------------------------------------------------------
+    // residual_step
+    // ------------------------------------------------------------------
+
+    // Equalizer of the residual steps. In each cycle with eq_valid high it
+    // measures the rotation of eq_data against its reference, and a jump of
+    // the rotation by more than half a turn counts as a cycle slip. It
+    // returns r0 plus that rotation, limited to 12 bits, 64 cycles later,
+    // the latency that the interface allows, and returns no valid residual
+    // for a cycle in which eq_valid was low. residual_value is set with a
+    // non-blocking assignment, since the residual driver reads it at the
+    // same edge.
+    localparam int EQUALIZER_LATENCY = 64;
+
+    bit          equalizer_on;
+    bit          equalizer_tracking;
+    int          equalizer_r0;
+    real         equalizer_reference;
+    real         equalizer_rotation;
+    real         equalizer_peak;
+    real         equalizer_sum;
+    longint      equalizer_count;
+    int          equalizer_slips;
+    int          equalizer_gap;
+    int          equalizer_longest;
+    int          equalizer_index;
+    logic [12:0] equalizer_line [EQUALIZER_LATENCY];
+
+    function automatic int equalizer_residual(real rotation);
+        real value;
+        value = real'(equalizer_r0) + rotation;
+        if (value > 2047.0)
+            return 2047;
+        if (value < -2048.0)
+            return -2048;
+        return $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
+    endfunction
+
+    always @(posedge clk_core) begin
+        real         rotation;
+        int          residual;
+        logic [12:0] answer;
+        if (equalizer_on) begin
+            answer = '0;
+            if (eq_valid === 1'b1) begin
+                rotation = wrap_turn(output_angle(eq_data) - equalizer_reference);
+                if (equalizer_tracking && (rotation - equalizer_rotation > 2048.0 || equalizer_rotation - rotation > 2048.0))
+                    equalizer_slips++;
+                if (rotation > equalizer_peak)
+                    equalizer_peak = rotation;
+                if (-rotation > equalizer_peak)
+                    equalizer_peak = -rotation;
+                equalizer_rotation = rotation;
+                equalizer_tracking = 1'b1;
+                residual           = equalizer_residual(rotation);
+                answer             = {1'b1, 12'(residual)};
+                equalizer_sum     += real'(residual);
+                equalizer_count++;
+            end else
+                equalizer_tracking = 1'b0;
+
+            // delivered answers
+            residual_value <= equalizer_line[equalizer_index];
+            if (equalizer_line[equalizer_index][12])
+                equalizer_gap = 0;
+            else begin
+                equalizer_gap++;
+                if (equalizer_gap > equalizer_longest)
+                    equalizer_longest = equalizer_gap;
+            end
+            equalizer_line[equalizer_index] = answer;
+            equalizer_index = (equalizer_index + 1) % EQUALIZER_LATENCY;
+        end
+    end
+
+    // Reference angle of the equalizer, the mean X angle of 256 words
+    task automatic start_equalizer();
+        real sine;
+        real cosine;
+        real angle;
+        sine   = 0.0;
+        cosine = 0.0;
+        for (int i = 0; i < 256; i++) begin
+            @(posedge clk_core);
+            angle   = output_angle(eq_data) * 2.0 * PI / 4096.0;
+            sine   += $sin(angle);
+            cosine += $cos(angle);
+        end
+        foreach (equalizer_line[i])
+            equalizer_line[i] = '0;
+        equalizer_index     = 0;
+        equalizer_gap       = 0;
+        equalizer_longest   = 0;
+        equalizer_reference = $atan2(sine, cosine) / (2.0 * PI) * 4096.0;
+        equalizer_rotation  = 0.0;
+        equalizer_tracking  = 1'b0;
+        equalizer_slips     = 0;
+        equalizer_r0        = 0;
+        equalizer_on        = 1'b1;
+        residual_manual     = 1'b1;
+    endtask
+
+    // After a step of r0 that began `cycles` ago, no cycle may have slipped,
+    // the rotation may not have passed `peak`, and the share of r0 that the
+    // loop holds (r0 less the residual left over the last `window` cycles)
+    // must lie from `low` to `high`
+    task automatic check_step(input int r0, input int slips, input longint cycles, input longint window,
+                              input real low, input real high, input real peak, input string text);
+        real left;
+        real share;
+        wait_core(cycles - window);
+        equalizer_sum   = 0.0;
+        equalizer_count = 0;
+        wait_core(window);
+        left  = equalizer_count > 0 ? equalizer_sum / real'(equalizer_count) : 0.0;
+        share = r0 < 0 ? left - real'(r0) : real'(r0) - left;
+        note($sformatf("%s: residual left %0.2f, loop share %0.2f, peak rotation %0.0f, %0d cycle slips",
+                       text, left, share, equalizer_peak, equalizer_slips - slips));
+        if (equalizer_slips != slips)
+            fail($sformatf("%s: %0d cycle slips", text, equalizer_slips - slips));
+        if (equalizer_peak > peak)
+            fail($sformatf("%s: peak rotation %0.0f, beyond %0.0f", text, equalizer_peak, peak));
+        if (equalizer_count < window / 2 || share < low || share > high)
+            fail($sformatf("%s: loop share %0.2f over %0d words, expected %0.1f to %0.1f",
+                           text, share, equalizer_count, low, high));
+    endtask
+
+    // Full-range residual steps at d = 1,024. The limit of the applied
+    // residual, 192 LSB, lets the loop hold at most 8 x 192 = 1,536 of r0
+    // by default, plus one step of the integral input's error term (1 LSB
+    // at setting 0, 256 at setting 7), and the rotation may pass that by
+    // 150 for noise. At setting 0 the filter moves 2^-14 of its distance
+    // per cycle and the loop holds about 1,070 of a full-scale r0 after
+    // 24,000 cycles. At setting 7 it moves 2^-18 and holds about 830 after
+    // 300,000. The lower bounds leave a quarter of that for the bench's
+    // own noise, and the equalizer returns no residual while eq_valid is
+    // low, as after the write of DELAY.
+    task automatic test_residual_step();
+        logic [31:0] control;
+        logic [31:0] status;
+        logic [31:0] entry;
+        real         peak;
+        int          slips;
+        int          shift_settings [3] = '{3, 5, 6};
+        int          shift_values [3]   = '{15, 16, 17};
+        watchdog_cycles = 920000;
+        randomize_lanes();
+        set_skews(0, 1, -1, 0);
+        load_case("latency");
+        power_up();
+
+        control = CTRL_BW_FIXED;
+        train_lanes(control);
+        void'(schedule_source(SOURCE_TONE, 0.0, 100.0, 4.0));
+        wait_core(48);
+        write_register(CTRL_ADDRESS, control);
+        wait_valid(1'b1, RESET_DELAY + 200, "after training");
+        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear", status);
+        write_register(DELAY_ADDRESS, 32'd1024);
+        wait_core(20);
+        wait_valid(1'b1, 1024 + 200, "after DELAY 1024");
+        valid_required = 1'b1;
+        wait_core(400);
+        start_equalizer();
+        check_step(0, 0, 1500, 1024, -10.0, 10.0, 150.0, "setting 0 without a residual");
+
+        // 0 to 2047 while the loop is held, which the residual input ignores
+        slips          = equalizer_slips;
+        equalizer_peak = 0.0;
+        valid_required = 1'b0;
+        write_register(CTRL_ADDRESS, control | CTRL_TRAIN);
+        poll_status(32'h80, 32'h80, 100, "LOOP_HOLD set by CTRL.TRAIN", status);
+        equalizer_r0 = 2047;
+        poll_status(32'h1, 32'h1, 1300, "TRAIN_DONE", status);
+        write_register(CTRL_ADDRESS, control);
+        wait_valid(1'b1, 1024 + 200, "after the hold");
+        poll_status(32'h80, 32'h0, 200, "LOOP_HOLD clear after the hold", status);
+        valid_required = 1'b1;
+        check_step(2047, slips, 24000, 4096, 800.0, 1547.0, 1687.0, "setting 0, step from 0 to 2047 during hold");
+
+        // 300 more, past the balance that the limit allows
+        slips        = equalizer_slips;
+        equalizer_r0 = 2347;
+        check_step(2347, slips, 24000, 4096, 1100.0, 1547.0, 1687.0, "setting 0, r0 from 2047 to 2347");
+
+        // 2347 to -2048
+        slips          = equalizer_slips;
+        equalizer_peak = 0.0;
+        equalizer_r0   = -2048;
+        check_step(-2048, slips, 36000, 4096, 900.0, 1547.0, 1687.0, "setting 0, step from 2347 to -2048");
+
+        // No valid residual while the line refills at d = 1,024
+        slips             = equalizer_slips;
+        equalizer_longest = 0;
+        valid_required    = 1'b0;
+        write_register(DELAY_ADDRESS, 32'd1024);
+        wait_core(20);
+        wait_valid(1'b1, 1024 + 200, "after DELAY rewritten");
+        valid_required = 1'b1;
+        check_step(-2048, slips, 12000, 4096, 900.0, 1547.0, 1687.0, "setting 0, residual gap at -2048");
+        note($sformatf("longest run of cycles without a valid residual %0d", equalizer_longest));
+        if (equalizer_longest < 1000)
+            fail($sformatf("the residual gap lasted %0d cycles, expected at least 1,000", equalizer_longest));
+
+        // Back to 0
+        slips          = equalizer_slips;
+        equalizer_peak = 0.0;
+        equalizer_r0   = 0;
+        check_step(0, slips, 24000, 4096, -10.0, 10.0, 1687.0, "setting 0, step from -2048 to 0");
+
+        // One step for each filter shift between those of settings 0 and 7.
+        // After 2^g cycles the model holds 905 to 939 of r0, against 1,250
+        // and more with a shift one smaller and 610 and less with one
+        // larger. Each setting is entered from setting 0 without a residual,
+        // and left for setting 0 after 2^(g - 1) cycles without one, since
+        // a narrower setting taken with a standing error slips.
+        foreach (shift_settings[i]) begin
+            entry   = default_table(shift_settings[i]);
+            peak    = 1536.0 + (int'(entry[8:4]) > 18 ? 2.0 ** real'(int'(entry[8:4]) - 18) : 1.0) + 150.0;
+            control = CTRL_BW_FIXED | (32'(shift_settings[i]) << 4);
+            write_register(CTRL_ADDRESS, control);
+            expect_register(STATUS_ADDRESS, 32'(shift_settings[i]) << 9, 32'h7 << 9, "with BW_SELECT fixed");
+            wait_core(2000);
+            slips          = equalizer_slips;
+            equalizer_peak = 0.0;
+            equalizer_r0   = 2047;
+            check_step(2047, slips, longint'(1) << shift_values[i], 4096, 750.0, 1100.0, peak,
+                       $sformatf("setting %0d, step from 0 to 2047", shift_settings[i]));
+            equalizer_r0 = 0;
+            wait_core(longint'(1) << (shift_values[i] - 1));
+            control = CTRL_BW_FIXED;
+            write_register(CTRL_ADDRESS, control);
+            slips          = equalizer_slips;
+            equalizer_peak = 0.0;
+            check_step(0, slips, 24000, 4096, -10.0, 10.0, 1687.0,
+                       $sformatf("setting 0 after setting %0d", shift_settings[i]));
+        end
+
+        // 0 to 2047 at setting 7
+        control = CTRL_BW_FIXED | (32'd7 << 4);
+        write_register(CTRL_ADDRESS, control);
+        expect_register(STATUS_ADDRESS, 32'h7 << 9, 32'h7 << 9, "with BW_SELECT 7 fixed");
+        wait_core(2000);
+        slips          = equalizer_slips;
+        equalizer_peak = 0.0;
+        equalizer_r0   = 2047;
+        check_step(2047, slips, 300000, 32768, 600.0, 1802.0, 1942.0, "setting 7, step from 0 to 2047");
+        valid_required = 1'b0;
+
+        $display("FIGURE residual_step_slips %0d", equalizer_slips);
+        equalizer_on    = 1'b0;
+        residual_manual = 1'b0;
+    endtask
+
+    // ------------------------------------------------------------------
     // bandwidth
     // ------------------------------------------------------------------
 
