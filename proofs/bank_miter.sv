module bank_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        rd_en,
    input logic [8:0]  rd_addr,
    input logic        wr_en,
    input logic [8:0]  wr_addr,
    input logic [31:0] wr_data,
    input logic        clr_start,
    input logic [2:0]  clr_process
);

    logic [31:0] original_data;
    logic [31:0] mutant_data;
    logic        original_clearing;
    logic        mutant_clearing;

    acc_bank u_original (
        .clk         (clk),
        .rst_n       (rst_n),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_data     (original_data),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .clr_start   (clr_start),
        .clr_process (clr_process),
        .clearing    (original_clearing)
    );

    // port B enable of this copy's macro is tied high by the proof script
    acc_bank u_mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_data     (mutant_data),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .clr_start   (clr_start),
        .clr_process (clr_process),
        .clearing    (mutant_clearing)
    );

    // one word of each memory, at an address the solver chooses: a register without
    // reset or initial value that keeps its value
    logic [8:0] watched;

    always_ff @(posedge clk) watched <= watched;

    logic [31:0] original_word;
    logic [31:0] mutant_word;
    logic [31:0] original_dout;
    logic [31:0] mutant_dout;

    assign original_word = u_original.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[watched];
    assign mutant_word   = u_mutant.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[watched];
    assign original_dout = u_original.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r;
    assign mutant_dout   = u_mutant.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r;

    // address behind the macro output and behind rd_data
    logic       powered = 1'b0;
    logic       read_valid = 1'b0;
    logic [8:0] read_addr;
    logic       data_valid = 1'b0;
    logic [8:0] data_addr;

    always_ff @(posedge clk) begin
        powered <= 1'b1;
        if (rd_en) begin
            read_valid <= 1'b1;
            read_addr  <= rd_addr;
        end
        data_valid <= read_valid;
        data_addr  <= read_addr;
    end

    // cycles since the release of rst_n, 0 to 3
    logic [1:0] released;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released <= '0;
        end else if (released != 2'd3) begin
            released <= released + 2'd1;
        end
    end

    // Bank 3 of harq_combiner sees no write in reset and in the first cycle after it, and
    // no read until the third cycle, because the lanes and the readout leave reset idle.
    logic window;

    assign window = !rst_n || released < 2'd2;

    always_comb begin
        if (!rst_n || released == 2'd0) assume (!wr_en);
        if (window) assume (!rd_en);
    end

    // both copies start from one state, in reset
    always_comb begin
        if (!powered) begin
            assume (!rst_n);
            assume (original_word == mutant_word);
            assume (original_dout == mutant_dout);
            assume (original_data == mutant_data);
            assume (u_original.write_data == u_mutant.write_data);
            assume (u_original.write_addr == u_mutant.write_addr);
            assume (u_original.write_valid == u_mutant.write_valid);
            assume (u_original.write_clear == u_mutant.write_clear);
            assume (u_original.clear_active == u_mutant.clear_active);
            assume (u_original.clear_all == u_mutant.clear_all);
            assume (u_original.clear_addr == u_mutant.clear_addr);
        end
    end

    // outputs
    always_comb begin
        assert (original_clearing == mutant_clearing);
        if (!data_valid || data_addr == watched) assert (original_data == mutant_data);
    end

    // invariants for the induction
    always_comb begin
        assert (u_original.write_data == u_mutant.write_data);
        assert (u_original.write_addr == u_mutant.write_addr);
        assert (u_original.write_valid == u_mutant.write_valid);
        assert (u_original.write_clear == u_mutant.write_clear);
        assert (u_original.clear_active == u_mutant.clear_active);
        assert (u_original.clear_all == u_mutant.clear_all);
        assert (u_original.clear_addr == u_mutant.clear_addr);
        if (!read_valid || read_addr == watched) assert (original_dout == mutant_dout);

        // The reset clears write_addr but not write_data, so the extra writes in reset and
        // in the first cycle after it may leave a stale word at address 0 until the sweep.
        if (watched != 9'd0 || !window) assert (original_word == mutant_word);

        // an idle write repeats the last write, whose word is still in place
        if (!window && !u_mutant.write_valid && u_mutant.write_addr == watched)
            assert (mutant_word == u_mutant.write_data);
    end

    // an idle write of the mutant meets the watched word, which is later read and compared
    always_comb begin
        cover (rst_n && !u_original.write_valid && u_mutant.write_addr == watched && watched != 9'd0);
        cover (!window && released == 2'd3 && data_valid && data_addr == watched && watched != 9'd0);
    end

endmodule
