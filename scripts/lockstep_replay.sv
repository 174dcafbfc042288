// Lock-step replay bench

`timescale 1ns/1ps

module lockstep_replay;

    logic        clk_line = 1'b0;
    logic        rst_line_n = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_reg_n = 1'b0;
    logic [15:0] line_data = '0;
    logic        line_valid = 1'b0;
    logic        line_frame_start = 1'b0;
    logic [1:0]  line_frame_number = '0;
    logic [55:0] grant_data = '0;
    logic        grant_valid = 1'b0;
    wire         grant_ready;
    wire  [63:0] frame_data;
    wire         frame_valid;
    wire         frame_sop;
    wire         frame_eop;
    wire  [2:0]  frame_bytes;
    wire  [7:0]  frame_context;
    wire         frame_error;
    logic        frame_ready = 1'b1;
    wire  [47:0] dbru_data;
    wire         dbru_valid;
    logic        dbru_ready = 1'b1;
    wire  [31:0] ploam_data;
    wire         ploam_last;
    wire         ploam_valid;
    logic        ploam_ready = 1'b1;
    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [11:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;
    wire  [8:0]  scan_out;

    gtc_deframer dut (
        .clk_line          (clk_line),
        .rst_line_n        (rst_line_n),
        .clk_reg           (clk_reg),
        .rst_reg_n         (rst_reg_n),
        .line_data         (line_data),
        .line_valid        (line_valid),
        .line_frame_start  (line_frame_start),
        .line_frame_number (line_frame_number),
        .grant_data        (grant_data),
        .grant_valid       (grant_valid),
        .grant_ready       (grant_ready),
        .frame_data        (frame_data),
        .frame_valid       (frame_valid),
        .frame_sop         (frame_sop),
        .frame_eop         (frame_eop),
        .frame_bytes       (frame_bytes),
        .frame_context     (frame_context),
        .frame_error       (frame_error),
        .frame_ready       (frame_ready),
        .dbru_data         (dbru_data),
        .dbru_valid        (dbru_valid),
        .dbru_ready        (dbru_ready),
        .ploam_data        (ploam_data),
        .ploam_last        (ploam_last),
        .ploam_valid       (ploam_valid),
        .ploam_ready       (ploam_ready),
        .reg_req           (reg_req),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (9'd0),
        .scan_out          (scan_out)
    );

    // Recorded stimulus, written by scripts/lockstep_stimulus.py
    localparam int ENTRIES = 262144;
    localparam int GRANTS = 4096;

    bit [82:0]  line_words [ENTRIES];
    bit [45:0]  reg_words [ENTRIES];
    bit [43:0]  reset_words [2 * ENTRIES];
    bit [76:0]  offer_words [GRANTS];
    string      folder;
    real        line_half;
    real        line_period;
    int         line_edges = 0;
    int         reg_edges = 0;
    int         next_offer = 0;
    bit         grant_taken = 1'b0;
    int         grants_taken = 0;

    // Clocks as in the locked bench
    initial begin
        if (!$value$plusargs("period_ns=%f", line_period))
            line_period = 12.86;
        line_half = line_period / 2.0;
        #(3.1);
        forever begin
            clk_line = 1'b1;
            #(line_half);
            clk_line = 1'b0;
            #(line_half);
        end
    end

    initial begin
        #(7.7);
        forever begin
            clk_reg = 1'b1;
            #(10.0);
            clk_reg = 1'b0;
            #(10.0);
        end
    end

    always @(posedge clk_line)
        line_edges++;

    always @(posedge clk_reg)
        reg_edges++;

    // Line side and grants, driven at the falling edge for the coming rising edge
    // A grant is offered no sooner than the recorded run offered it, and no sooner than this design took the one
    // before, so the grants keep their order whatever either design's grant_ready does.
    initial begin
        bit [82:0] word;
        int        offer_cycle;
        forever begin
            @(negedge clk_line);
            word = line_words[line_edges];
            if (grant_taken) begin
                grant_valid = 1'b0;
                grant_taken = 1'b0;
            end
            line_valid = word[82];
            line_frame_start = word[81];
            line_frame_number = word[80:79];
            line_data = word[78:63];
            frame_ready = word[62];
            dbru_ready = word[61];
            ploam_ready = word[60];
            offer_cycle = int'(offer_words[next_offer][75:56]);
            if (!grant_valid && !offer_words[next_offer][76] && line_edges + 1 >= offer_cycle) begin
                grant_valid = 1'b1;
                grant_data = offer_words[next_offer][55:0];
            end else if (!grant_valid) begin
                grant_data = word[55:0];
            end

            #(line_half - 0.05);
            if (grant_valid && grant_ready) begin
                grant_taken = 1'b1;
                grants_taken++;
                next_offer++;
            end
        end
    end

    // Register side
    initial begin
        bit [45:0] word;
        forever begin
            @(negedge clk_reg);
            word = reg_words[reg_edges];
            reg_req = word[45];
            reg_write = word[44];
            reg_addr = word[43:32];
            reg_wdata = word[31:0];
        end
    end

    // Resets, each set just before the first edge at which the recorded run shows it
    initial begin
        real edge_time;
        int  line_cycle;
        int  reg_cycle;
        $timeformat(-9, 2, " ns", 0);
        if (!$value$plusargs("stimulus=%s", folder))
            $fatal(1, "no +stimulus=FOLDER");
        foreach (offer_words[i]) offer_words[i] = {1'b1, 76'd0};
        foreach (reset_words[i]) reset_words[i] = {1'b1, 43'd0};
        $readmemh({folder, "line.mem"}, line_words);
        $readmemh({folder, "reg.mem"}, reg_words);
        $readmemh({folder, "resets.mem"}, reset_words);
        $readmemh({folder, "offers.mem"}, offer_words);
        for (int record = 0; !reset_words[record][43]; record++) begin
            line_cycle = int'(reset_words[record][39:20]);
            reg_cycle = int'(reset_words[record][19:0]);
            if (reset_words[record][42])
                edge_time = 3.1 + line_period * (line_cycle - 1);
            else
                edge_time = 7.7 + 20.0 * (reg_cycle - 1);
            if (edge_time - 0.05 > $realtime)
                #(edge_time - 0.05 - $realtime);
            rst_line_n = reset_words[record][41];
            rst_reg_n = reset_words[record][40];
        end

        // Stop after the last recorded edge
        #(1.0);
        $display("replay: %0d clk_line and %0d clk_reg edges, %0d grants taken", line_edges, reg_edges, grants_taken);
        $display("REPLAY DONE");
        $finish;
    end

endmodule
