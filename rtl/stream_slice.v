module stream_slice (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,

    input  wire [25:0]   tdata,
    input  wire          tvalid,
    output wire          tready,
    input  wire          tlast,
    input  wire          tuser,

    output wire [25:0]   out_data,
    output wire          out_valid,
    input  wire          out_ready,
    output wire          out_last,
    output wire          out_user
);

    reg          ready;
    reg          write_slot;
    reg          read_slot;
    reg  [1:0]   written;
    wire [57:0]  slots;

    assign tready = ready;

    // Each slot samples the ports in every cycle with tready high, tvalid
    // included, so the ports reach flip-flops alone. A slot written without
    // tvalid holds no beat and is dropped when it reaches the head.
    genvar n;

    generate
        for (n = 0; n < 2; n = n + 1) begin : g_slot
            wire slot_clk;

            clock_gate u_slot_gate (
                .clk         (clk),
                .enable      ((ready & (write_slot == n)) | rst),
                .test_enable (scan_enable),
                .gated_clk   (slot_clk)
            );

            reg  [28:0] entry;

            always @(posedge slot_clk)
                entry <= {tvalid, tuser, tlast, tdata};

            assign slots[n*29 +: 29] = entry;
        end
    endgenerate

    // head of the slice
    wire [28:0]  head = slots[read_slot*29 +: 29];
    wire         head_written = written[read_slot];

    assign out_valid = head_written & head[28];
    assign out_user = head[27];
    assign out_last = head[26];
    assign out_data = head[25:0];

    wire         pop = head_written & (~head[28] | out_ready);

    // tready stays high only while a slot is sure to be free in the next
    // cycle even if the head waits there
    wire [1:0]   used = {1'b0, written[0]} + {1'b0, written[1]};
    wire [1:0]   used_next = used + {1'b0, ready} - {1'b0, pop};

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            written <= 2'b00;
        end else begin
            ready <= (used_next <= 2'd1);
            if (ready)
                write_slot <= ~write_slot;
            if (pop)
                read_slot <= ~read_slot;
            if (ready)
                written[write_slot] <= 1'b1;
            if (pop)
                written[read_slot] <= 1'b0;
        end
    end

endmodule
