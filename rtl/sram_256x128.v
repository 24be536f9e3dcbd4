module sram_256x128 #(
    parameter INVERTED_WRITE = 0
) (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_enable,
    input  wire            ce,
    input  wire            we,
    input  wire [7:0]      addr,
    input  wire [127:0]    write_data,
    output wire [127:0]    read_data
);

    wire [127:0]     macro_data;
    wire             read_clk;
    reg              read_pending;
    reg  [127:0]     read_word;

    fakeram_256x128 u_macro (
        .rd_out  (macro_data),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (ce)
    );

    always @(posedge clk) begin
        if (rst)
            read_pending <= 1'b0;
        else
            read_pending <= ce & ~we;
    end

    // the read data register holds its word until the next read, so a
    // consumer may take it later than the cycle it arrives
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_pending | rst),
        .test_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    // With INVERTED_WRITE the writer sends the complement of its word and the macro keeps it, so the
    // inverting output of the read register gives the true word without an inverter.
    always @(posedge read_clk)
        read_word <= macro_data;

    assign read_data = INVERTED_WRITE ? ~read_word : read_word;

endmodule
