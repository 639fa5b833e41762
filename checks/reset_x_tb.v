`timescale 1ns / 10ps

module reset_x_tb;

    localparam real CORE_HALF_NS = 4.35;
    localparam real DMD_HALF_NS = 6.3575;
    localparam real RESET_CORE_NS = 139.2;
    localparam real RESET_CFG_NS = 139.2;
    localparam real RESET_DMD_NS = 101.8;
    localparam integer WATCH_CYCLES = 200;
    localparam integer CONTROLS = 9;

    reg clk_core = 1'b0;
    reg clk_cfg = 1'b0;
    reg clk_dmd = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    reg rst_dmd_n = 1'b0;
    reg [11:0] araddr = 12'd0;
    reg arvalid = 1'b0;

    wire        dmd_ready;
    wire        desc_ready;
    wire        dec_valid;
    wire [31:0] dec_data;
    wire        dec_last;
    wire [7:0]  dec_tag;
    wire        s_axi_awready;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire [9:0]  scan_out;

    harq_combiner dut (
        .clk_core      (clk_core),
        .clk_cfg       (clk_cfg),
        .clk_dmd       (clk_dmd),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .rst_dmd_n     (rst_dmd_n),
        .dmd_valid     (1'b0),
        .dmd_ready     (dmd_ready),
        .dmd_data      (20'd0),
        .dmd_sop       (1'b0),
        .dmd_seq       (8'd0),
        .desc_valid    (1'b0),
        .desc_ready    (desc_ready),
        .desc_data     (64'd0),
        .dec_valid     (dec_valid),
        .dec_ready     (1'b1),
        .dec_data      (dec_data),
        .dec_last      (dec_last),
        .dec_tag       (dec_tag),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (10'd0),
        .scan_out      (scan_out)
    );

    wire [CONTROLS-1:0] controls = {dmd_ready, desc_ready, dec_valid, dec_last, s_axi_awready,
                                    s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
    reg [8*16-1:0] names [0:CONTROLS-1];

    // clk_cfg rises with every second clk_core rise, clk_dmd runs apart
    always #(CORE_HALF_NS) clk_core = ~clk_core;
    initial begin
        #(CORE_HALF_NS);
        forever begin
            clk_cfg = ~clk_cfg;
            #(2 * CORE_HALF_NS);
        end
    end
    initial begin
        #3.1;
        forever #(DMD_HALF_NS) clk_dmd = ~clk_dmd;
    end

    // every reset at its minimum length from power-up
    initial begin
        #(RESET_DMD_NS) rst_dmd_n = 1'b1;
    end
    initial begin
        #(RESET_CORE_NS) rst_core_n = 1'b1;
    end
    initial begin
        #(RESET_CFG_NS) rst_cfg_n = 1'b1;
    end

    integer cycle;
    integer bit_index;
    integer unknown;
    integer first_bad;
    reg [CONTROLS-1:0] seen_bad;
    reg [8*200-1:0] netlist;

    initial begin
        names[8] = "dmd_ready";
        names[7] = "desc_ready";
        names[6] = "dec_valid";
        names[5] = "dec_last";
        names[4] = "s_axi_awready";
        names[3] = "s_axi_wready";
        names[2] = "s_axi_bvalid";
        names[1] = "s_axi_arready";
        names[0] = "s_axi_rvalid";
        if (!$value$plusargs("netlist=%s", netlist)) netlist = "the netlist";
        unknown = 0;
        first_bad = -1;
        seen_bad = 0;

        #(RESET_CORE_NS);
        for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
            @(negedge clk_core);
            for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1) begin
                if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
                    unknown = unknown + 1;
                    seen_bad[bit_index] = 1'b1;
                    if (first_bad < 0) first_bad = cycle;
                end
            end
        end

        // ERROR read back, where a release adds a bit to it
        if ($test$plusargs("read_error")) begin
            @(posedge clk_cfg);
            araddr <= 12'h008;
            arvalid <= 1'b1;
            @(posedge clk_cfg);
            while (s_axi_arready !== 1'b1) @(posedge clk_cfg);
            arvalid <= 1'b0;
            while (s_axi_rvalid !== 1'b1) @(posedge clk_cfg);
            $display("  ERROR = %h, response %b", s_axi_rdata, s_axi_rresp);
            if (^{s_axi_rdata, s_axi_rresp} === 1'bx || s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'h0) begin
                unknown = unknown + 1;
                if (first_bad < 0) first_bad = WATCH_CYCLES;
            end
        end

        for (bit_index = CONTROLS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            $display("  %0s = %b%0s", names[bit_index], controls[bit_index],
                     seen_bad[bit_index] ? "  (unknown after reset)" : "");
        end
        if (unknown == 0)
            $display("PASS reset_x: no control output unknown in %0d clk_core cycles after reset, %0s",
                     WATCH_CYCLES, netlist);
        else
            $display("FAIL reset_x: %0d unknown samples, the first in clk_core cycle %0d after reset, %0s",
                     unknown, first_bad, netlist);
        $finish;
    end

endmodule
