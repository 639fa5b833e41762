`timescale 1ns / 1ps

module port_trace (
    input logic        clk_core,
    input logic        clk_cfg,
    input logic        clk_dmd,
    input logic        rst_core_n,
    input logic        rst_cfg_n,
    input logic        rst_dmd_n,
    input logic        dmd_valid,
    input logic        dmd_ready,
    input logic [19:0] dmd_data,
    input logic        dmd_sop,
    input logic [7:0]  dmd_seq,
    input logic        desc_valid,
    input logic        desc_ready,
    input logic [63:0] desc_data,
    input logic        dec_valid,
    input logic        dec_ready,
    input logic [31:0] dec_data,
    input logic        dec_last,
    input logic [7:0]  dec_tag,
    input logic [11:0] s_axi_awaddr,
    input logic        s_axi_awvalid,
    input logic        s_axi_awready,
    input logic [31:0] s_axi_wdata,
    input logic [3:0]  s_axi_wstrb,
    input logic        s_axi_wvalid,
    input logic        s_axi_wready,
    input logic [1:0]  s_axi_bresp,
    input logic        s_axi_bvalid,
    input logic        s_axi_bready,
    input logic [11:0] s_axi_araddr,
    input logic        s_axi_arvalid,
    input logic        s_axi_arready,
    input logic [31:0] s_axi_rdata,
    input logic [1:0]  s_axi_rresp,
    input logic        s_axi_rvalid,
    input logic        s_axi_rready,
    input logic        scan_en,
    input logic        test_mode,
    input logic [9:0]  scan_in,
    input logic [9:0]  scan_out
);

    localparam int PORTS = 37;

    string       port_name [PORTS];
    bit          port_output [PORTS];
    logic [63:0] port_value [PORTS];
    logic [63:0] port_written [PORTS];
    int          port_count;

    int         file;
    string      path;
    longint     events;
    bit         pending;
    bit         written;
    realtime    event_time;
    logic [2:0] event_rose;

    // one entry per port, direction as seen from the DUT
    function automatic void add(input string name, input bit is_output, input logic [63:0] value);
        port_name[port_count]   = name;
        port_output[port_count] = is_output;
        port_value[port_count]  = value;
        port_count++;
    endfunction

    // values as they stood before the edge
    function automatic void sample();
        port_count = 0;
        add("rst_core_n",    0, 64'($sampled(rst_core_n)));
        add("rst_cfg_n",     0, 64'($sampled(rst_cfg_n)));
        add("rst_dmd_n",     0, 64'($sampled(rst_dmd_n)));
        add("dmd_valid",     0, 64'($sampled(dmd_valid)));
        add("dmd_data",      0, 64'($sampled(dmd_data)));
        add("dmd_sop",       0, 64'($sampled(dmd_sop)));
        add("dmd_seq",       0, 64'($sampled(dmd_seq)));
        add("desc_valid",    0, 64'($sampled(desc_valid)));
        add("desc_data",     0, 64'($sampled(desc_data)));
        add("dec_ready",     0, 64'($sampled(dec_ready)));
        add("s_axi_awaddr",  0, 64'($sampled(s_axi_awaddr)));
        add("s_axi_awvalid", 0, 64'($sampled(s_axi_awvalid)));
        add("s_axi_wdata",   0, 64'($sampled(s_axi_wdata)));
        add("s_axi_wstrb",   0, 64'($sampled(s_axi_wstrb)));
        add("s_axi_wvalid",  0, 64'($sampled(s_axi_wvalid)));
        add("s_axi_bready",  0, 64'($sampled(s_axi_bready)));
        add("s_axi_araddr",  0, 64'($sampled(s_axi_araddr)));
        add("s_axi_arvalid", 0, 64'($sampled(s_axi_arvalid)));
        add("s_axi_rready",  0, 64'($sampled(s_axi_rready)));
        add("scan_en",       0, 64'($sampled(scan_en)));
        add("test_mode",     0, 64'($sampled(test_mode)));
        add("scan_in",       0, 64'($sampled(scan_in)));
        add("dmd_ready",     1, 64'($sampled(dmd_ready)));
        add("desc_ready",    1, 64'($sampled(desc_ready)));
        add("dec_valid",     1, 64'($sampled(dec_valid)));
        add("dec_data",      1, 64'($sampled(dec_data)));
        add("dec_last",      1, 64'($sampled(dec_last)));
        add("dec_tag",       1, 64'($sampled(dec_tag)));
        add("s_axi_awready", 1, 64'($sampled(s_axi_awready)));
        add("s_axi_wready",  1, 64'($sampled(s_axi_wready)));
        add("s_axi_bresp",   1, 64'($sampled(s_axi_bresp)));
        add("s_axi_bvalid",  1, 64'($sampled(s_axi_bvalid)));
        add("s_axi_arready", 1, 64'($sampled(s_axi_arready)));
        add("s_axi_rdata",   1, 64'($sampled(s_axi_rdata)));
        add("s_axi_rresp",   1, 64'($sampled(s_axi_rresp)));
        add("s_axi_rvalid",  1, 64'($sampled(s_axi_rvalid)));
        add("scan_out",      1, 64'($sampled(scan_out)));
    endfunction

    function automatic string clocks(input logic [2:0] rose);
        string names;
        names = "";
        if (rose[0]) names = "core";
        if (rose[1]) names = names.len() == 0 ? "cfg" : {names, "+cfg"};
        if (rose[2]) names = names.len() == 0 ? "dmd" : {names, "+dmd"};
        return names;
    endfunction

    // an event line only when a port moved since the last line
    function automatic void flush();
        string line;
        events++;
        line = "";
        for (int i = 0; i < port_count; i++) begin
            if (!written || port_value[i] !== port_written[i]) begin
                line = {line, $sformatf(" %s=%0h", port_name[i], port_value[i])};
                port_written[i] = port_value[i];
            end
        end
        if (line != "") $fwrite(file, "%0d %0.3f %s%s\n", events, event_time, clocks(event_rose), line);
        written = 1;
        pending = 0;
    endfunction

    initial begin
        if ($value$plusargs("port_trace=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) $fatal(1, "port_trace: cannot write %s", path);
            sample();
            $fwrite(file, "inputs");
            for (int i = 0; i < port_count; i++) if (!port_output[i]) $fwrite(file, " %s", port_name[i]);
            $fwrite(file, "\noutputs");
            for (int i = 0; i < port_count; i++) if (port_output[i]) $fwrite(file, " %s", port_name[i]);
            $fwrite(file, "\n");
        end
    end

    // Edges of one time step make one event, and it is written out when
    // the next step starts. clk_cfg always rises with clk_core, and
    // clk_dmd may too; the order the simulator gives them must not matter.
    always @(posedge clk_core or posedge clk_cfg or posedge clk_dmd) begin
        if (file != 0) begin
            if (pending && $realtime != event_time) flush();
            if (!pending) begin
                pending = 1;
                event_time = $realtime;
                event_rose = '0;
                sample();
            end
            event_rose |= {clk_dmd && !$sampled(clk_dmd), clk_cfg && !$sampled(clk_cfg),
                           clk_core && !$sampled(clk_core)};
        end
    end

    final begin
        if (file != 0) begin
            if (pending) flush();
            $fwrite(file, "end %0d %0.3f\n", events, $realtime);
            $fclose(file);
        end
    end

endmodule

bind harq_combiner port_trace u_port_trace (.*);
