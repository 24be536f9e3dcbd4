`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 17;
    localparam int EXTRA = 256;
    localparam int MAX_CYCLES = 8192;

    logic        core_clk = 1'b0;
    logic        apb_clk = 1'b0;
    logic [16:0] scan_in = '0;

    wire         mono_tready;
    wire         color_tready;
    wire  [31:0] fused_tdata;
    wire         fused_tvalid;
    wire         fused_tlast;
    wire         fused_tuser;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [16:0] scan_out;

    // shift: scan_enable and scan_mode high, resets released, functional inputs idle
    luma_fusion dut (
        .core_clk     (core_clk),
        .core_rst_n   (1'b1),
        .mono_tdata   (32'd0),
        .mono_tvalid  (1'b0),
        .mono_tready  (mono_tready),
        .mono_tlast   (1'b0),
        .mono_tuser   (1'b0),
        .color_tdata  (32'd0),
        .color_tvalid (1'b0),
        .color_tready (color_tready),
        .color_tlast  (1'b0),
        .color_tuser  (1'b0),
        .fused_tdata  (fused_tdata),
        .fused_tvalid (fused_tvalid),
        .fused_tready (1'b0),
        .fused_tlast  (fused_tlast),
        .fused_tuser  (fused_tuser),
        .apb_clk      (apb_clk),
        .apb_rst_n    (1'b1),
        .apb_psel     (1'b0),
        .apb_penable  (1'b0),
        .apb_pwrite   (1'b0),
        .apb_paddr    (12'd0),
        .apb_pwdata   (32'd0),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .scan_enable  (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int length [CHAINS];
    int inverted [CHAINS];
    bit known [CHAINS];
    bit pattern [CHAINS][MAX_CYCLES];
    int checked [CHAINS];
    int errors [CHAINS];
    int first_error [CHAINS];

    string chains_file;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int cycles;
    int failed;
    logic [31:0] lfsr;

    initial begin
        // chain lengths and inversions as traced in the database
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE");
            $finish;
        end
        file = $fopen(chains_file, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %s", chains_file);
            $finish;
        end
        cycles = 0;
        while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
            if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
                $display("SCAN SHIFT FAIL: bad line for chain %0d in %s", chain, chains_file);
                $finish;
            end
            length[chain] = chain_length;
            inverted[chain] = chain_inverted;
            known[chain] = 1'b1;
            if (chain_length + EXTRA > cycles)
                cycles = chain_length + EXTRA;
        end
        $fclose(file);
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: a chain is longer than the bench allows (%0d cycles)", cycles);
            $finish;
        end

        // a pseudo-random pattern for each chain, from its own seed
        for (int c = 0; c < CHAINS; c++) begin
            lfsr = 32'h1 + 32'h9e3779b9 * (c + 1);
            for (int t = 0; t < cycles; t++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[c][t] = lfsr[0];
            end
        end

        // 100 MHz on both clocks; inputs change and outputs are sampled with the clocks low
        for (int t = 0; t < cycles; t++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (known[c] && t >= length[c]) begin
                    checked[c]++;
                    if (scan_out[c] !== (pattern[c][t - length[c]] ^ inverted[c][0])) begin
                        if (errors[c] == 0)
                            first_error[c] = t;
                        errors[c]++;
                    end
                end
                scan_in[c] = pattern[c][t];
            end
            #5;
            core_clk = 1'b1;
            apb_clk = 1'b1;
            #5;
            core_clk = 1'b0;
            apb_clk = 1'b0;
        end

        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!known[c]) begin
                $display("chain %0d: not traced", c);
                failed++;
            end else if (errors[c] != 0) begin
                $display("chain %0d: length %0d, %0d of %0d bits wrong, first after %0d shifts",
                         c, length[c], errors[c], checked[c], first_error[c]);
                failed++;
            end else begin
                $display("chain %0d: length %0d, inverted %0d, %0d bits correct", c, length[c], inverted[c],
                         checked[c]);
            end
        end
        if (failed != 0)
            $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d shift cycles", failed, CHAINS, cycles);
        else
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
        $finish;
    end

endmodule
