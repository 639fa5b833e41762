module bank_inputs (
    input  logic        clk_core,
    input  logic        clk_cfg,
    input  logic        clk_dmd,
    input  logic        rst_core_n,
    input  logic        rst_cfg_n,
    input  logic        rst_dmd_n,
    input  logic        dmd_valid,
    output logic        dmd_ready,
    input  logic [19:0] dmd_data,
    input  logic        dmd_sop,
    input  logic [7:0]  dmd_seq,
    input  logic        desc_valid,
    output logic        desc_ready,
    input  logic [63:0] desc_data,
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [31:0] dec_data,
    output logic        dec_last,
    output logic [7:0]  dec_tag,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    harq_combiner dut (.*);

    // cycles of clk_core since core_rst_n released, 0 to 3
    logic [1:0] released;

    always_ff @(posedge clk_core or negedge dut.core_rst_n) begin
        if (!dut.core_rst_n) begin
            released <= '0;
        end else if (released != 2'd3) begin
            released <= released + 2'd1;
        end
    end

    // functional mode, where core_rst_n comes from its synchronizer, and reset at power-up
    logic powered = 1'b0;

    always_ff @(posedge clk_core) powered <= 1'b1;

    always_comb begin
        assume (!test_mode && !scan_en);
        if (!powered) assume (!rst_core_n);
    end

    // what the proof of the bank 3 mutant assumes of its inputs
    always_comb begin
        if (!dut.core_rst_n || released == 2'd0) assert (!dut.bank_wr_en[3]);
        if (!dut.core_rst_n || released < 2'd2) assert (!dut.bank_rd_en[3]);
    end

endmodule
