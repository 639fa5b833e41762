--- a/rtl/acc_bank.sv
+++ b/rtl/acc_bank.sv
@@ -12,6 +12,8 @@
 
     input  logic        clr_start,
     input  logic [2:0]  clr_process,
+    input  logic        clr_dirty,
+    input  logic [2:0]  clr_reach,
     output logic        clearing
 );
 
@@ -21,6 +23,7 @@
     logic [8:0]  write_addr;
     logic [31:0] write_data;
     logic        clear_active;
+    logic        clear_write;
     logic        clear_all;
     logic [8:0]  clear_addr;
 
@@ -66,6 +69,12 @@
         end
     end
 
+    // A clear still steps over all 64 words of its process, but writes only
+    // the groups that the controller reports dirty, so its length and the
+    // clearing flag do not depend on them. The power-up sweep writes every
+    // word, since the macro starts with unknown contents.
+    assign clear_write = clear_active && (clear_all || (clr_dirty && clear_addr[5:3] <= clr_reach));
+
     // write port, lanes before the clear
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -73,16 +82,16 @@
             write_clear <= 1'b0;
             write_addr  <= '0;
         end else begin
-            write_valid <= wr_en || clear_active;
+            write_valid <= wr_en || clear_write;
             write_clear <= clear_active && !wr_en;
-            if (wr_en || clear_active) begin
+            if (wr_en || clear_write) begin
                 write_addr <= wr_en ? wr_addr : clear_addr;
             end
         end
     end
 
     always_ff @(posedge clk) begin
-        if (wr_en || clear_active) begin
+        if (wr_en || clear_write) begin
             write_data <= wr_en ? wr_data : 32'd0;
         end
     end
--- a/rtl/acc_lane.sv
+++ b/rtl/acc_lane.sv
@@ -1,6 +1,7 @@
 module acc_lane (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        pipeline_clk,
 
     input  logic        issue,
     input  logic [13:0] addr,
@@ -18,7 +19,8 @@
     output logic [8:0]  wr_addr,
     output logic [31:0] wr_data,
 
-    output logic [7:0]  pending
+    output logic [7:0]  pending,
+    output logic        busy
 );
 
     localparam int DEPTH = 5;
@@ -59,6 +61,12 @@
     assign issue_bank  = addr[4:2] ^ addr[7:5] ^ addr[10:8] ^ addr[13:11];
     assign issue_delta = flip ? -{value[4], value} : {value[4], value};
 
+    // The pipeline runs on a clock that stops while no operation is issued
+    // or in flight. An operation is in flight from its issue to its write,
+    // and a later one that forwards from its history, at most five cycles
+    // on, keeps the clock running through the history steps it reads.
+    assign busy = valid != '0;
+
     // hits at distances 1 to 5
     always_comb begin
         for (int k = 1; k <= DEPTH; k++) begin
@@ -66,7 +74,7 @@
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge pipeline_clk or negedge rst_n) begin
         if (!rst_n) begin
             valid <= '0;
             for (int s = 0; s < DEPTH; s++) begin
@@ -113,7 +121,7 @@
 
     // distances 2 to 5 are resolved into the read word a cycle early, so only
     // the distance-1 select and the add sit in the forwarding loop.
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pipeline_clk) begin
         if (hit[2][2]) begin
             fetched <= merged;
         end else if (hit[2][3]) begin
@@ -136,7 +144,7 @@
         end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pipeline_clk) begin
         merged     <= sum;
         history[1] <= merged;
         history[2] <= history[1];
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -7,6 +7,7 @@
     input  logic        core_rst_n,
     input  logic        rst_cfg_n,
     input  logic        rst_core_n,
+    input  logic        scan_en,
     input  logic [11:0] s_axi_awaddr,
     input  logic        s_axi_awvalid,
     output logic        s_axi_awready,
@@ -129,24 +130,42 @@
 
     // An access already taken keeps its address and data through a core
     // reset, because it must still be answered, with SLVERR.
-    always_ff @(posedge clk_cfg) begin
-        if (aw_take) begin
-            aw_addr <= s_axi_awaddr;
-        end else if (cfg_clear && !aw_held) begin
-            aw_addr <= '0;
-        end
-        if (w_take) begin
-            w_data <= s_axi_wdata;
-            w_strb <= s_axi_wstrb;
-        end else if (cfg_clear && !w_held) begin
-            w_data <= '0;
-            w_strb <= '0;
-        end
-        if (ar_take) begin
-            ar_addr <= s_axi_araddr;
-        end else if (cfg_clear && !ar_held) begin
-            ar_addr <= '0;
-        end
+    logic aw_clk;
+    logic w_clk;
+    logic ar_clk;
+
+    clk_gate u_aw_gate (
+        .clk_in  (clk_cfg),
+        .enable  (aw_take || (cfg_clear && !aw_held)),
+        .scan_en (scan_en),
+        .clk_out (aw_clk)
+    );
+
+    clk_gate u_w_gate (
+        .clk_in  (clk_cfg),
+        .enable  (w_take || (cfg_clear && !w_held)),
+        .scan_en (scan_en),
+        .clk_out (w_clk)
+    );
+
+    clk_gate u_ar_gate (
+        .clk_in  (clk_cfg),
+        .enable  (ar_take || (cfg_clear && !ar_held)),
+        .scan_en (scan_en),
+        .clk_out (ar_clk)
+    );
+
+    always_ff @(posedge aw_clk) begin
+        aw_addr <= aw_take ? s_axi_awaddr : '0;
+    end
+
+    always_ff @(posedge w_clk) begin
+        w_data <= w_take ? s_axi_wdata : '0;
+        w_strb <= w_take ? s_axi_wstrb : '0;
+    end
+
+    always_ff @(posedge ar_clk) begin
+        ar_addr <= ar_take ? s_axi_araddr : '0;
     end
 
     // request toggle and acknowledge copy
@@ -307,7 +326,6 @@
             req_seen   <= 1'b0;
             ack_toggle <= 1'b0;
             core_err   <= 1'b1;
-            core_data  <= '0;
         end else begin
             if (new_request) begin
                 req_seen <= req_toggle;
@@ -315,11 +333,24 @@
             if (answer) begin
                 ack_toggle <= !ack_toggle;
                 core_err   <= 1'b0;
-                core_data  <= ctrl_rdata | lc_rdata;
             end
         end
     end
 
+    // answer data
+    logic answer_clk;
+
+    clk_gate u_answer_gate (
+        .clk_in  (clk_core),
+        .enable  (core_clear || answer),
+        .scan_en (scan_en),
+        .clk_out (answer_clk)
+    );
+
+    always_ff @(posedge answer_clk) begin
+        core_data <= core_clear ? '0 : ctrl_rdata | lc_rdata;
+    end
+
     assign reg_write = req_write;
     assign reg_addr  = req_write ? aw_addr[11:2] : ar_addr[11:2];
     assign reg_wdata = w_data;
--- a/rtl/harq_combiner.sv
+++ b/rtl/harq_combiner.sv
@@ -94,6 +94,8 @@
     logic                clr_valid;
     logic                clr_ready;
     logic [2:0]          clr_process;
+    logic                clr_dirty;
+    logic [2:0]          clr_reach;
     logic                clr_done;
     logic                sweep_busy;
 
@@ -143,6 +145,7 @@
         .core_rst_n    (core_rst_n),
         .rst_cfg_n     (rst_cfg_n),
         .rst_core_n    (rst_core_n),
+        .scan_en       (scan_en),
         .s_axi_awaddr  (s_axi_awaddr),
         .s_axi_awvalid (s_axi_awvalid),
         .s_axi_awready (s_axi_awready),
@@ -195,6 +198,7 @@
     ) u_ctrl (
         .clk                (clk_core),
         .rst_n              (core_rst_n),
+        .scan_en            (scan_en),
         .desc_valid         (desc_valid),
         .desc_ready         (desc_ready),
         .desc_data          (desc_data),
@@ -239,6 +243,8 @@
         .clr_valid          (clr_valid),
         .clr_ready          (clr_ready),
         .clr_process        (clr_process),
+        .clr_dirty          (clr_dirty),
+        .clr_reach          (clr_reach),
         .clr_done           (clr_done),
         .sweep_busy         (sweep_busy),
         .reg_valid          (reg_valid),
@@ -309,6 +315,8 @@
     logic [LANES*9-1:0]  lane_wr_addr;
     logic [LANES*32-1:0] lane_wr_data;
     logic [LANES*8-1:0]  lane_pending;
+    logic [LANES-1:0]    lane_busy;
+    logic                lane_clk;
     logic                readout_rd_valid;
     logic [2:0]          readout_rd_bank;
     logic [8:0]          readout_rd_addr;
@@ -326,24 +334,36 @@
 
     assign op_take = op_valid && op_ready;
 
+    // The lanes issue together and hold the same valid bits, so one gate
+    // serves them all. On one clock, synthesis can still merge the registers
+    // that the lanes hold in common.
+    clk_gate u_lane_gate (
+        .clk_in  (clk_core),
+        .enable  (op_take || lane_busy != '0),
+        .scan_en (scan_en),
+        .clk_out (lane_clk)
+    );
+
     for (genvar l = 0; l < LANES; l++) begin : g_lane
         acc_lane u_lane (
-            .clk         (clk_core),
-            .rst_n       (core_rst_n),
-            .issue       (op_take),
-            .addr        (op_addr[14*l +: 14]),
-            .value       (op_value[5*l +: 5]),
-            .flip        (op_flip[l]),
-            .rd_valid    (lane_rd_valid[l]),
-            .rd_bank     (lane_rd_bank[3*l +: 3]),
-            .rd_addr     (lane_rd_addr[9*l +: 9]),
-            .return_bank (lane_return_bank[3*l +: 3]),
-            .rd_data     (lane_rd_data[32*l +: 32]),
-            .wr_valid    (lane_wr_valid[l]),
-            .wr_bank     (lane_wr_bank[3*l +: 3]),
-            .wr_addr     (lane_wr_addr[9*l +: 9]),
-            .wr_data     (lane_wr_data[32*l +: 32]),
-            .pending     (lane_pending[8*l +: 8])
+            .clk          (clk_core),
+            .rst_n        (core_rst_n),
+            .pipeline_clk (lane_clk),
+            .issue        (op_take),
+            .addr         (op_addr[14*l +: 14]),
+            .value        (op_value[5*l +: 5]),
+            .flip         (op_flip[l]),
+            .rd_valid     (lane_rd_valid[l]),
+            .rd_bank      (lane_rd_bank[3*l +: 3]),
+            .rd_addr      (lane_rd_addr[9*l +: 9]),
+            .return_bank  (lane_return_bank[3*l +: 3]),
+            .rd_data      (lane_rd_data[32*l +: 32]),
+            .wr_valid     (lane_wr_valid[l]),
+            .wr_bank      (lane_wr_bank[3*l +: 3]),
+            .wr_addr      (lane_wr_addr[9*l +: 9]),
+            .wr_data      (lane_wr_data[32*l +: 32]),
+            .pending      (lane_pending[8*l +: 8]),
+            .busy         (lane_busy[l])
         );
     end
 
@@ -393,6 +413,8 @@
             .wr_data     (bank_wr_data[32*b +: 32]),
             .clr_start   (bank_clr_start),
             .clr_process (clr_process),
+            .clr_dirty   (clr_dirty),
+            .clr_reach   (clr_reach),
             .clearing    (bank_clearing[b])
         );
     end
--- a/rtl/harq_ctrl.sv
+++ b/rtl/harq_ctrl.sv
@@ -3,6 +3,7 @@
 ) (
     input  logic               clk,
     input  logic               rst_n,
+    input  logic               scan_en,
     input  logic               desc_valid,
     output logic               desc_ready,
     input  logic [63:0]        desc_data,
@@ -47,6 +48,8 @@
     output logic               clr_valid,
     input  logic               clr_ready,
     output logic [2:0]         clr_process,
+    output logic               clr_dirty,
+    output logic [2:0]         clr_reach,
     input  logic               clr_done,
     input  logic               sweep_busy,
     input  logic               reg_valid,
@@ -119,14 +122,30 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             in_valid   <= 1'b0;
-            in_desc    <= '0;
             desc_ready <= 1'b0;
         end else begin
             in_valid   <= in_valid_next;
             desc_ready <= !sweep_busy && (!in_valid_next || ({1'b0, count} + {3'd0, enqueue}) < 4'd4);
-            if (in_accept) begin
-                in_desc <= desc_data;
-            end
+        end
+    end
+
+    // The enable takes desc_valid straight from its port through one AND
+    // gate. The port's input delay is 45% of the period, so the path stays
+    // short against the gate's early clock.
+    logic desc_clk;
+
+    clk_gate u_desc_gate (
+        .clk_in  (clk),
+        .enable  (in_accept),
+        .scan_en (scan_en),
+        .clk_out (desc_clk)
+    );
+
+    always_ff @(posedge desc_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            in_desc <= '0;
+        end else begin
+            in_desc <= desc_data;
         end
     end
 
@@ -156,46 +175,68 @@
     end
 
     for (genvar k = 0; k < SLOTS; k++) begin : g_slot
+        logic        written;
+        logic        fields_clk;
+        logic        located_clk;
+        logic [52:0] fields;
+        logic [22:0] located;
+
+        assign written = enqueue && tail == 2'(k);
+
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
-                slot_valid[k]       <= 1'b0;
-                slot_prepared[k]    <= 1'b0;
-                slot_store[k]       <= 1'b0;
-                slot_process[k]     <= '0;
-                slot_user[k]        <= '0;
-                slot_m[k]           <= '0;
-                slot_quarter_n[k]   <= '0;
-                slot_words[k]       <= '0;
-                slot_quarter_s[k]   <= '0;
-                slot_readout[k]     <= '0;
-                slot_seq[k]         <= '0;
-                slot_offset[k]      <= '0;
-                slot_offset_last[k] <= '0;
-                slot_block[k]       <= '0;
+                slot_valid[k]    <= 1'b0;
+                slot_prepared[k] <= 1'b0;
             end else begin
-                if (enqueue && tail == 2'(k)) begin
-                    slot_valid[k]     <= 1'b1;
-                    slot_prepared[k]  <= 1'b0;
-                    slot_store[k]     <= in_desc[52];
-                    slot_process[k]   <= in_desc[2:0];
-                    slot_user[k]      <= in_desc[6:3];
-                    slot_m[k]         <= in_m;
-                    slot_quarter_n[k] <= in_n[11:2];
-                    slot_words[k]     <= in_l[13:2];
-                    slot_quarter_s[k] <= in_s[10:2];
-                    slot_readout[k]   <= in_desc[54:53];
-                    slot_seq[k]       <= in_desc[62:55];
+                if (written) begin
+                    slot_valid[k]    <= 1'b1;
+                    slot_prepared[k] <= 1'b0;
                 end else if (pop_desc && head == 2'(k)) begin
                     slot_valid[k] <= 1'b0;
                 end
                 if (locate_done && locate_slot == 2'(k)) begin
-                    slot_prepared[k]    <= 1'b1;
-                    slot_offset[k]      <= locate_offset;
-                    slot_offset_last[k] <= locate_offset_last;
-                    slot_block[k]       <= locate_block;
+                    slot_prepared[k] <= 1'b1;
                 end
             end
         end
+
+        // the legality check stays out of the enable, which is on registers
+        // only, so the fields keep their hold path
+        clk_gate u_fields_gate (
+            .clk_in  (clk),
+            .enable  (in_valid && count != 3'd4 && tail == 2'(k)),
+            .scan_en (scan_en),
+            .clk_out (fields_clk)
+        );
+
+        always_ff @(posedge fields_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                fields <= '0;
+            end else if (written) begin
+                fields <= {in_desc[52], in_desc[2:0], in_desc[6:3], in_m, in_n[11:2], in_l[13:2], in_s[10:2],
+                           in_desc[54:53], in_desc[62:55]};
+            end
+        end
+
+        assign {slot_store[k], slot_process[k], slot_user[k], slot_m[k], slot_quarter_n[k], slot_words[k],
+                slot_quarter_s[k], slot_readout[k], slot_seq[k]} = fields;
+
+        clk_gate u_located_gate (
+            .clk_in  (clk),
+            .enable  (locate_done && locate_slot == 2'(k)),
+            .scan_en (scan_en),
+            .clk_out (located_clk)
+        );
+
+        always_ff @(posedge located_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                located <= '0;
+            end else begin
+                located <= {locate_offset, locate_offset_last, locate_block};
+            end
+        end
+
+        assign {slot_offset[k], slot_offset_last[k], slot_block[k]} = located;
     end
 
     // head descriptor
@@ -475,41 +516,71 @@
         end
     end
 
+    // request entries
+    for (genvar i = 0; i < REQUESTS; i++) begin : g_request
+        logic        request_clk;
+        logic [20:0] entry;
+
+        clk_gate u_gate (
+            .clk_in  (clk),
+            .enable  (staged && request_tail == 3'(i)),
+            .scan_en (scan_en),
+            .clk_out (request_clk)
+        );
+
+        always_ff @(posedge request_clk or negedge rst_n) begin
+            if (!rst_n) begin
+                entry <= '0;
+            end else begin
+                entry <= {staged_process, staged_words, staged_tag};
+            end
+        end
+
+        assign {request_process[i], request_words[i], request_tag[i]} = entry;
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             request_head  <= '0;
             request_tail  <= '0;
             request_count <= '0;
             rdq_valid     <= 1'b0;
-            rdq_process   <= '0;
-            rdq_words     <= '0;
-            rdq_tag       <= '0;
-            for (int i = 0; i < REQUESTS; i++) begin
-                request_process[i] <= '0;
-                request_words[i]   <= '0;
-                request_tag[i]     <= '0;
-            end
         end else begin
-            if (staged) begin
-                request_process[request_tail] <= staged_process;
-                request_words[request_tail]   <= staged_words;
-                request_tag[request_tail]     <= staged_tag;
-            end
             request_tail  <= request_tail + 3'(staged);
             request_head  <= request_head + 3'(request_load);
             request_count <= request_count + 4'(staged) - 4'(request_load);
 
             if (request_load) begin
-                rdq_valid   <= 1'b1;
-                rdq_process <= request_process[request_head];
-                rdq_words   <= request_words[request_head];
-                rdq_tag     <= request_tag[request_head];
+                rdq_valid <= 1'b1;
             end else if (rdq_ready) begin
                 rdq_valid <= 1'b0;
             end
         end
     end
 
+    // the drain check stays out of the enable, which is on registers only,
+    // so the output fields keep their hold path
+    logic rdq_clk;
+
+    clk_gate u_rdq_gate (
+        .clk_in  (clk),
+        .enable  (!rdq_valid && request_count != 4'd0),
+        .scan_en (scan_en),
+        .clk_out (rdq_clk)
+    );
+
+    always_ff @(posedge rdq_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            rdq_process <= '0;
+            rdq_words   <= '0;
+            rdq_tag     <= '0;
+        end else if (request_load) begin
+            rdq_process <= request_process[request_head];
+            rdq_words   <= request_words[request_head];
+            rdq_tag     <= request_tag[request_head];
+        end
+    end
+
     // clears
     // A new-packet clear is made for a queued descriptor as soon as its
     // process is idle and no earlier descriptor in the queue uses it, so the
@@ -618,6 +689,40 @@
         end
     end
 
+    // words written since the last clear
+    // A combine marks its process dirty and raises the process's reach to
+    // (N - 1) / 256, the highest group of eight words that its values land on
+    // in any bank. A clear then writes the groups up to reach of a dirty
+    // process and none of a clean one. No combine of the process starts
+    // while its clear waits or runs.
+    logic [7:0] dirty;
+    logic [2:0] reach [8];
+    logic [2:0] head_reach;
+
+    assign head_reach = 3'((slot_quarter_n[head] - 10'd1) >> 6);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            dirty <= '0;
+            for (int p = 0; p < 8; p++) begin
+                reach[p] <= '0;
+            end
+        end else begin
+            if (clr_done) begin
+                dirty[clr_process] <= 1'b0;
+            end
+            if (take && first_word) begin
+                dirty[head_process] <= 1'b1;
+                if (!dirty[head_process] || head_reach > reach[head_process]) begin
+                    reach[head_process] <= head_reach;
+                end
+            end
+        end
+    end
+
+    assign clr_dirty = dirty[clr_process];
+    assign clr_reach = reach[clr_process];
+
     // errors and counters
     logic [5:0]  events;
     logic [5:0]  events_seen;
@@ -658,22 +763,68 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            error_bits   <= '0;
-            error_count  <= '0;
-            subpackets   <= '0;
-            packets      <= '0;
-            words_taken  <= '0;
-            avail_cycles <= '0;
+            error_bits <= '0;
         end else begin
             // dec_held is a status bit, so error_sum leaves it out
-            error_bits  <= (error_bits & ~error_clear) | {dec_held, events_seen};
+            error_bits <= (error_bits & ~error_clear) | {dec_held, events_seen};
+        end
+    end
+
+    // counters behind gates
+    logic errors_clk;
+    logic subpackets_clk;
+    logic packets_clk;
+
+    clk_gate u_errors_gate (
+        .clk_in  (clk),
+        .enable  (events_seen != '0),
+        .scan_en (scan_en),
+        .clk_out (errors_clk)
+    );
+
+    clk_gate u_subpackets_gate (
+        .clk_in  (clk),
+        .enable  (took_last),
+        .scan_en (scan_en),
+        .clk_out (subpackets_clk)
+    );
+
+    clk_gate u_packets_gate (
+        .clk_in  (clk),
+        .enable  (pkt_sent),
+        .scan_en (scan_en),
+        .clk_out (packets_clk)
+    );
+
+    always_ff @(posedge errors_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            error_count <= '0;
+        end else begin
             error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
-            if (took_last) begin
-                subpackets <= subpackets + 32'd1;
-            end
-            if (pkt_sent) begin
-                packets <= packets + 32'd1;
-            end
+        end
+    end
+
+    always_ff @(posedge subpackets_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            subpackets <= '0;
+        end else begin
+            subpackets <= subpackets + 32'd1;
+        end
+    end
+
+    always_ff @(posedge packets_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            packets <= '0;
+        end else begin
+            packets <= packets + 32'd1;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            words_taken  <= '0;
+            avail_cycles <= '0;
+        end else begin
             if (took_word) begin
                 words_taken <= words_taken + 30'd1;
             end
--- a/rtl/readout.sv
+++ b/rtl/readout.sv
@@ -84,37 +84,69 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            queued         <= 1'b0;
+            queued <= 1'b0;
+        end else if (rdq_valid && rdq_ready) begin
+            queued <= 1'b1;
+        end else if (advance) begin
+            queued <= 1'b0;
+        end
+    end
+
+    // request fields
+    logic queued_clk;
+    logic current_clk;
+
+    clk_gate u_queued_gate (
+        .clk_in  (clk),
+        .enable  (rdq_valid && rdq_ready),
+        .scan_en (scan_en),
+        .clk_out (queued_clk)
+    );
+
+    always_ff @(posedge queued_clk or negedge rst_n) begin
+        if (!rst_n) begin
             queued_process <= '0;
             queued_final   <= '0;
             queued_tag     <= '0;
-        end else if (rdq_valid && rdq_ready) begin
-            queued         <= 1'b1;
+        end else begin
             queued_process <= rdq_process;
             queued_final   <= 9'(rdq_words - 10'd1);
             queued_tag     <= rdq_tag;
-        end else if (advance) begin
-            queued         <= 1'b0;
         end
     end
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            active          <= 1'b0;
+            active       <= 1'b0;
+            current_word <= '0;
+        end else if (advance) begin
+            active       <= 1'b1;
+            current_word <= '0;
+        end else if (finish) begin
+            active       <= 1'b0;
+        end else if (fetch) begin
+            current_word <= current_word + 9'd1;
+        end
+    end
+
+    // advance depends on the bank grant, so the gate opens on the queued
+    // request alone and the fields keep their hold path
+    clk_gate u_current_gate (
+        .clk_in  (clk),
+        .enable  (queued),
+        .scan_en (scan_en),
+        .clk_out (current_clk)
+    );
+
+    always_ff @(posedge current_clk or negedge rst_n) begin
+        if (!rst_n) begin
             current_process <= '0;
-            current_word    <= '0;
             current_final   <= '0;
             current_tag     <= '0;
         end else if (advance) begin
-            active          <= 1'b1;
             current_process <= queued_process;
-            current_word    <= '0;
             current_final   <= queued_final;
             current_tag     <= queued_tag;
-        end else if (finish) begin
-            active          <= 1'b0;
-        end else if (fetch) begin
-            current_word    <= current_word + 9'd1;
         end
     end
 
--- a/rtl/sram_2p_512x32.sv
+++ b/rtl/sram_2p_512x32.sv
@@ -15,12 +15,14 @@
     output logic [31:0] b_rdata
 );
 
-    // the datasheet asks for the delay inputs tied high; bist is unused
+    // the datasheet asks for the delay inputs tied high; bist is unused.
+    // REN and WEN follow MEN down, because the macro charges a clock edge
+    // with either of them high even on a disabled port.
     RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
         .A_CLK       (a_clk),
         .A_MEN       (a_en),
-        .A_WEN       (a_we),
-        .A_REN       (~a_we),
+        .A_WEN       (a_en && a_we),
+        .A_REN       (a_en && !a_we),
         .A_ADDR      (a_addr),
         .A_DIN       (a_wdata),
         .A_DLY       (1'b1),
@@ -36,8 +38,8 @@
         .A_BIST_BM   (32'd0),
         .B_CLK       (b_clk),
         .B_MEN       (b_en),
-        .B_WEN       (b_we),
-        .B_REN       (~b_we),
+        .B_WEN       (b_en && b_we),
+        .B_REN       (b_en && !b_we),
         .B_ADDR      (b_addr),
         .B_DIN       (b_wdata),
         .B_DLY       (1'b1),
