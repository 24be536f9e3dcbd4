module level_buffer (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,

    // index 0 mono, 1 color
    input  wire [1:0]    search_half_valid,
    input  wire [15:0]   search_half_addr,
    output wire [255:0]  half_data,
    input  wire [1:0]    search_quarter_valid,
    input  wire [15:0]   search_quarter_addr,
    output wire [127:0]  quarter_data,

    input  wire [1:0]    half_write_request,
    input  wire [15:0]   half_write_addr,
    input  wire [255:0]  half_write_data_inverted,
    output wire [1:0]    half_write_grant,
    input  wire [1:0]    half_read_request,
    input  wire [15:0]   half_read_addr,
    output wire [1:0]    half_read_grant,

    input  wire [1:0]    quarter_write_request,
    input  wire [15:0]   quarter_write_addr,
    input  wire [127:0]  quarter_write_data_inverted,
    output wire [1:0]    quarter_write_grant,
    input  wire [1:0]    quarter_read_request,
    input  wire [15:0]   quarter_read_addr,
    output wire [1:0]    quarter_read_grant
);

    // half mono: search first, then the pyramid write, then its read-back
    wire       half_mono_search = search_half_valid[0];
    wire       half_mono_write = ~half_mono_search & half_write_request[0];
    wire       half_mono_read = ~half_mono_search & ~half_write_request[0] & half_read_request[0];
    wire [7:0] half_mono_addr = half_mono_search ? search_half_addr[7:0] :
                               half_write_request[0] ? half_write_addr[7:0] :
                               half_read_addr[7:0];

    assign half_write_grant[0] = half_mono_write;
    assign half_read_grant[0] = half_mono_read;

    sram_256x128 #(
        .INVERTED_WRITE (1)
    ) u_half_mono (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (half_mono_search | half_mono_write | half_mono_read),
        .we          (half_mono_write),
        .addr        (half_mono_addr),
        .write_data  (half_write_data_inverted[127:0]),
        .read_data   (half_data[127:0])
    );

    // half color: search first, then the pyramid write, then its read-back
    wire       half_color_search = search_half_valid[1];
    wire       half_color_write = ~half_color_search & half_write_request[1];
    wire       half_color_read = ~half_color_search & ~half_write_request[1] & half_read_request[1];
    wire [7:0] half_color_addr = half_color_search ? search_half_addr[15:8] :
                                half_write_request[1] ? half_write_addr[15:8] :
                                half_read_addr[15:8];

    assign half_write_grant[1] = half_color_write;
    assign half_read_grant[1] = half_color_read;

    sram_256x128 #(
        .INVERTED_WRITE (1)
    ) u_half_color (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (half_color_search | half_color_write | half_color_read),
        .we          (half_color_write),
        .addr        (half_color_addr),
        .write_data  (half_write_data_inverted[255:128]),
        .read_data   (half_data[255:128])
    );

    // quarter mono: search first, then the pyramid write, then its read-back
    wire       quarter_mono_search = search_quarter_valid[0];
    wire       quarter_mono_write = ~quarter_mono_search & quarter_write_request[0];
    wire       quarter_mono_read = ~quarter_mono_search & ~quarter_write_request[0] & quarter_read_request[0];
    wire [7:0] quarter_mono_addr = quarter_mono_search ? search_quarter_addr[7:0] :
                                  quarter_write_request[0] ? quarter_write_addr[7:0] :
                                  quarter_read_addr[7:0];

    assign quarter_write_grant[0] = quarter_mono_write;
    assign quarter_read_grant[0] = quarter_mono_read;

    sram_256x64 #(
        .INVERTED_WRITE (1)
    ) u_quarter_mono (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (quarter_mono_search | quarter_mono_write | quarter_mono_read),
        .we          (quarter_mono_write),
        .addr        (quarter_mono_addr),
        .write_data  (quarter_write_data_inverted[63:0]),
        .read_data   (quarter_data[63:0])
    );

    // quarter color: search first, then the pyramid write, then its read-back
    wire       quarter_color_search = search_quarter_valid[1];
    wire       quarter_color_write = ~quarter_color_search & quarter_write_request[1];
    wire       quarter_color_read = ~quarter_color_search & ~quarter_write_request[1] & quarter_read_request[1];
    wire [7:0] quarter_color_addr = quarter_color_search ? search_quarter_addr[15:8] :
                                   quarter_write_request[1] ? quarter_write_addr[15:8] :
                                   quarter_read_addr[15:8];

    assign quarter_write_grant[1] = quarter_color_write;
    assign quarter_read_grant[1] = quarter_color_read;

    sram_256x64 #(
        .INVERTED_WRITE (1)
    ) u_quarter_color (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (quarter_color_search | quarter_color_write | quarter_color_read),
        .we          (quarter_color_write),
        .addr        (quarter_color_addr),
        .write_data  (quarter_write_data_inverted[127:64]),
        .read_data   (quarter_data[127:64])
    );

endmodule
