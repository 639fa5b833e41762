`timescale 1ns / 1ps

// macro port edges by power condition
module lp_macro_counts (
    input logic        a_clk,
    input logic        a_men,
    input logic        a_wen,
    input logic        a_ren,
    input logic [8:0]  a_addr,
    input logic [31:0] a_din,
    input logic [31:0] a_bm,
    input logic [31:0] a_dout,
    input logic        b_clk,
    input logic        b_men,
    input logic        b_wen,
    input logic        b_ren,
    input logic [8:0]  b_addr,
    input logic [31:0] b_din,
    input logic [31:0] b_bm,
    input logic [31:0] b_dout,
    input logic        rst_n,
    input logic        clear_start,
    input logic [2:0]  clear_process,
    input logic        clear_write
);

    // typical corner, pJ per rising clock edge
    localparam real READ_PJ         = 36.0099;
    localparam real WRITE_PJ        = 42.3165;
    localparam real READ_WRITE_PJ   = 47.6101;
    localparam real IDLE_REN_PJ     = 0.3230;
    localparam real IDLE_WEN_PJ     = 0.5389;
    localparam real IDLE_REN_WEN_PJ = 1.2182;

    typedef enum int {
        EDGES,
        READ,
        WRITE,
        READ_WRITE,
        ENABLED_IDLE,
        DISABLED,
        DISABLED_REN,
        DISABLED_WEN,
        DISABLED_REN_WEN,
        WRITE_OTHER,
        WRITE_OTHER_ZERO,
        CLEAR_POWER_UP,
        CLEAR_USED,
        CLEAR_UNUSED_PROCESS,
        CLEAR_UNUSED_WORD,
        CLEAR_UNUSED_WRITTEN,
        LINES
    } line_t;

    localparam string NAMES [LINES] = '{
        "clk_edges", "read", "write", "read_write", "enabled_idle", "disabled",
        "disabled_ren", "disabled_wen", "disabled_ren_wen", "write_not_clear",
        "write_not_clear_zero_over_zero", "clear_power_up", "clear_over_data",
        "clear_unused_process_clear", "clear_unused_word_unwritten", "clear_unused_word_written"
    };

    longint unsigned counts [2][LINES];
    real             energy [2][LINES];
    string           path;

    // shadow copy
    logic [31:0] shadow [512];
    bit          known [512];
    bit          written [512];
    bit          process_clear [8];

    // read-back check of the shadow
    bit          expect_valid [2];
    logic [31:0] expected [2];
    longint unsigned reads_checked;
    longint unsigned mismatches;

    initial path = $sformatf("%m");

    initial begin
        foreach (known[w]) begin
            known[w]   = 1'b0;
            written[w] = 1'b0;
        end
        foreach (process_clear[p]) process_clear[p] = 1'b0;
    end

    function automatic bit process_written(input int process);
        for (int w = 64 * process; w < 64 * process + 64; w++) begin
            if (written[w]) return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void add(input int port, input line_t line, input real pj);
        counts[port][line]++;
        energy[port][line] += pj;
    endfunction

    function automatic void count_edge(
        input int port, input logic men, input logic wen, input logic ren, input logic [8:0] addr,
        input logic [31:0] din, input logic [31:0] bm, input logic [31:0] dout, input bit clear
    );
        real         pj;
        logic [31:0] merged;

        if (expect_valid[port]) begin
            reads_checked++;
            if (dout !== expected[port]) mismatches++;
        end
        expect_valid[port] = 1'b0;

        add(port, EDGES, 0.0);
        case ({men, wen, ren})
            3'b101:  begin pj = READ_PJ;         add(port, READ, pj);             end
            3'b110:  begin pj = WRITE_PJ;        add(port, WRITE, pj);            end
            3'b111:  begin pj = READ_WRITE_PJ;   add(port, READ_WRITE, pj);       end
            3'b100:  begin pj = 0.0;             add(port, ENABLED_IDLE, pj);     end
            3'b001:  begin pj = IDLE_REN_PJ;     add(port, DISABLED_REN, pj);     end
            3'b010:  begin pj = IDLE_WEN_PJ;     add(port, DISABLED_WEN, pj);     end
            3'b011:  begin pj = IDLE_REN_WEN_PJ; add(port, DISABLED_REN_WEN, pj); end
            default: begin pj = 0.0;             add(port, DISABLED, pj);         end
        endcase

        if (men && ren && !wen && known[addr]) begin
            expect_valid[port] = 1'b1;
            expected[port]     = shadow[addr];
        end
        if (!(men && wen)) return;

        // write classes
        merged = (shadow[addr] & ~bm) | (din & bm);
        if (clear) begin
            if (!known[addr]) begin
                add(port, CLEAR_POWER_UP, pj);
            end else if (shadow[addr] != '0 || (din & bm) != '0) begin
                add(port, CLEAR_USED, pj);
            end else if (process_clear[addr[8:6]]) begin
                add(port, CLEAR_UNUSED_PROCESS, pj);
            end else if (!written[addr]) begin
                add(port, CLEAR_UNUSED_WORD, pj);
            end else begin
                add(port, CLEAR_UNUSED_WRITTEN, pj);
            end
            written[addr] = 1'b0;
        end else begin
            add(port, WRITE_OTHER, pj);
            if (known[addr] && shadow[addr] == '0 && merged == '0) add(port, WRITE_OTHER_ZERO, pj);
            if (bm != '0) written[addr] = 1'b1;
        end

        // a word is known once a write has covered every bit since power-up
        known[addr]  = known[addr] || bm == '1;
        shadow[addr] = merged;
        if (ren) begin
            expect_valid[port] = known[addr];
            expected[port]     = merged;
        end
    endfunction

    // process records at a clear start and in reset
    always @(posedge b_clk) begin
        if (!rst_n) begin
            for (int p = 0; p < 8; p++) process_clear[p] = !process_written(p);
        end else if (clear_start) begin
            process_clear[clear_process] = !process_written(clear_process);
        end
        count_edge(1, b_men, b_wen, b_ren, b_addr, b_din, b_bm, b_dout, clear_write);
    end

    always @(posedge a_clk) begin
        count_edge(0, a_men, a_wen, a_ren, a_addr, a_din, a_bm, a_dout, 1'b0);
    end

    final begin
        real window_ns;
        window_ns = $realtime;
        for (int port = 0; port < 2; port++) begin
            for (int line = 0; line < LINES; line++) begin
                $display("LP_COUNTS,%s,%s,%s,%0d,%.4f,%.4f,%.6f", path, port ? "B" : "A", NAMES[line],
                         counts[port][line], counts[port][line] ? energy[port][line] / counts[port][line] : 0.0,
                         energy[port][line] / 1000.0, energy[port][line] / window_ns);
            end
        end
        $display("LP_CHECK,%s,%0d,%0d,%.3f", path, reads_checked, mismatches, window_ns);
    end

endmodule

// cycles of a lane with neither an issue nor a valid bit set
module lp_lane_idle (
    input logic clk,
    input logic busy
);

    longint unsigned cycles = 0;
    longint unsigned idle = 0;
    longint unsigned settled = 0;
    bit              was_idle = 1'b0;
    string           path;

    initial path = $sformatf("%m");

    // The pending flags clear in the first idle cycle, so a gate that also
    // stops them may only close from the second idle cycle on.
    always @(posedge clk) begin
        cycles++;
        if (!busy) idle++;
        if (!busy && was_idle) settled++;
        was_idle = !busy;
    end

    final begin
        $display("LP_LANE,%s,%0d,%0d,%.4f,%0d,%.4f", path, cycles, idle, cycles ? real'(idle) / cycles : 0.0,
                 settled, cycles ? real'(settled) / cycles : 0.0);
    end

endmodule

// The macro pins are taken inside the kit's model, so that a wrapper which
// drives REN and WEN from MEN is counted as the macro sees it.
bind acc_bank lp_macro_counts u_lp_counts (
    .a_clk         (u_sram.u_macro.A_CLK),
    .a_men         (u_sram.u_macro.A_MEN),
    .a_wen         (u_sram.u_macro.A_WEN),
    .a_ren         (u_sram.u_macro.A_REN),
    .a_addr        (u_sram.u_macro.A_ADDR),
    .a_din         (u_sram.u_macro.A_DIN),
    .a_bm          (u_sram.u_macro.A_BM),
    .a_dout        (u_sram.u_macro.A_DOUT),
    .b_clk         (u_sram.u_macro.B_CLK),
    .b_men         (u_sram.u_macro.B_MEN),
    .b_wen         (u_sram.u_macro.B_WEN),
    .b_ren         (u_sram.u_macro.B_REN),
    .b_addr        (u_sram.u_macro.B_ADDR),
    .b_din         (u_sram.u_macro.B_DIN),
    .b_bm          (u_sram.u_macro.B_BM),
    .b_dout        (u_sram.u_macro.B_DOUT),
    .rst_n         (rst_n),
    .clear_start   (clr_start),
    .clear_process (clr_process),
    .clear_write   (write_clear)
);

bind sym_fifo lp_macro_counts u_lp_counts (
    .a_clk         (u_sram.u_macro.A_CLK),
    .a_men         (u_sram.u_macro.A_MEN),
    .a_wen         (u_sram.u_macro.A_WEN),
    .a_ren         (u_sram.u_macro.A_REN),
    .a_addr        (u_sram.u_macro.A_ADDR),
    .a_din         (u_sram.u_macro.A_DIN),
    .a_bm          (u_sram.u_macro.A_BM),
    .a_dout        (u_sram.u_macro.A_DOUT),
    .b_clk         (u_sram.u_macro.B_CLK),
    .b_men         (u_sram.u_macro.B_MEN),
    .b_wen         (u_sram.u_macro.B_WEN),
    .b_ren         (u_sram.u_macro.B_REN),
    .b_addr        (u_sram.u_macro.B_ADDR),
    .b_din         (u_sram.u_macro.B_DIN),
    .b_bm          (u_sram.u_macro.B_BM),
    .b_dout        (u_sram.u_macro.B_DOUT),
    .rst_n         (1'b1),
    .clear_start   (1'b0),
    .clear_process (3'd0),
    .clear_write   (1'b0)
);

bind acc_lane lp_lane_idle u_lp_idle (
    .clk  (clk),
    .busy (issue || (|valid))
);
