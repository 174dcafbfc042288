// Lock-step output trace

module lockstep_monitor (
    input wire        clk_line,
    input wire        clk_reg,
    input wire        grant_ready,
    input wire [63:0] frame_data,
    input wire        frame_valid,
    input wire        frame_sop,
    input wire        frame_eop,
    input wire [2:0]  frame_bytes,
    input wire [7:0]  frame_context,
    input wire        frame_error,
    input wire [47:0] dbru_data,
    input wire        dbru_valid,
    input wire [31:0] ploam_data,
    input wire        ploam_last,
    input wire        ploam_valid,
    input wire        reg_ack,
    input wire [31:0] reg_rdata,
    input wire [8:0]  scan_out,
    input wire        rst_line_n,
    input wire        rst_reg_n,
    input wire        grant_valid,
    input wire [55:0] grant_data,
    input wire        line_valid,
    input wire        line_frame_start,
    input wire [1:0]  line_frame_number,
    input wire [15:0] line_data,
    input wire        frame_ready,
    input wire        dbru_ready,
    input wire        ploam_ready,
    input wire        reg_req,
    input wire        reg_write,
    input wire [11:0] reg_addr,
    input wire [31:0] reg_wdata
);

    integer trace;
    string  path;
    longint line_edges = 0;
    longint reg_edges = 0;
    logic   line_before = 1'b0;
    logic   reg_before = 1'b0;
    logic   line_rose;
    logic   reg_rose;

    // Open the trace and name its columns
    initial begin
        if (!$value$plusargs("trace=%s", path))
            path = "lockstep.trace";
        trace = $fopen(path, "w");
        if (trace == 0)
            $fatal(1, "lockstep: cannot write %s", path);
        $fwrite(trace, "ports grant_ready:1 frame_valid:1 frame_sop:1 frame_eop:1 frame_bytes:3 frame_context:8 ");
        $fwrite(trace, "frame_error:1 frame_data:64 dbru_valid:1 dbru_data:48 ploam_valid:1 ploam_last:1 ");
        $fwrite(trace, "ploam_data:32 reg_ack:1 reg_rdata:32 scan_out:9 ");
        $fwrite(trace, "rst_line_n:1:in rst_reg_n:1:in grant_valid:1:in grant_data:56:in line_valid:1:in ");
        $fwrite(trace, "line_frame_start:1:in line_frame_number:2:in line_data:16:in frame_ready:1:in ");
        $fwrite(trace, "dbru_ready:1:in ploam_ready:1:in reg_req:1:in reg_write:1:in reg_addr:12:in reg_wdata:32:in ");
        $fwrite(trace, "grant_pop:1:inside grant_take:1:inside grant_retired:1:inside delimiter_missed:1:inside\n");
    end

    // Sample every port at each rising edge of either clock
    // The inputs and the grant tracker's pops follow the outputs, marked "in" and "inside" in the port list, so that
    // a comparison can tell a design's own difference from a bench that has reacted to one, and find its cause.
    // One block serves both clocks and tells the edges apart itself, so that an edge of each in the same time
    // step is written in the same order by every build.
    always @(posedge clk_line or posedge clk_reg) begin
        line_rose = clk_line & ~line_before;
        reg_rose = clk_reg & ~reg_before;
        line_before = clk_line;
        reg_before = clk_reg;
        if (line_rose)
            line_edges++;
        if (reg_rose)
            reg_edges++;
        if (line_rose | reg_rose) begin
            $fwrite(trace, "%s %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    line_rose ? (reg_rose ? "LR" : "L") : "R", line_edges, reg_edges,
                    grant_ready, frame_valid, frame_sop, frame_eop, frame_bytes, frame_context, frame_error,
                    frame_data, dbru_valid, dbru_data, ploam_valid, ploam_last, ploam_data, reg_ack, reg_rdata,
                    scan_out);
            $fwrite(trace, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    rst_line_n, rst_reg_n, grant_valid, grant_data, line_valid, line_frame_start, line_frame_number,
                    line_data, frame_ready, dbru_ready, ploam_ready, reg_req, reg_write, reg_addr, reg_wdata);
            $fwrite(trace, " %h %h %h %h\n", u_grant_tracker.pop, u_grant_tracker.take,
                    u_grant_tracker.ev_grant_retired, u_grant_tracker.ev_delim_missed);
        end
    end

    // Track the falling edges too
    always @(negedge clk_line)
        line_before = 1'b0;

    always @(negedge clk_reg)
        reg_before = 1'b0;

    // Mark a trace that reached the end of its run
    final begin
        $fwrite(trace, "end %0d %0d\n", line_edges, reg_edges);
        $fclose(trace);
    end

endmodule

bind gtc_deframer lockstep_monitor monitor (.*);
