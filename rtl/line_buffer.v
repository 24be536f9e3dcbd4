module line_buffer (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_enable,

    // 0 mono even, 1 mono odd, 2 color even, 3 color odd
    input  wire [3:0]    search_valid,
    input  wire [31:0]   search_addr,
    output wire [1023:0] read_data,

    input  wire          mono_write_request,
    input  wire          mono_write_odd,
    input  wire [7:0]    mono_write_addr,
    input  wire [255:0]  mono_write_data_inverted,
    output wire          mono_write_grant,
    input  wire          color_write_request,
    input  wire          color_write_odd,
    input  wire [7:0]    color_write_addr,
    input  wire [255:0]  color_write_data_inverted,
    output wire          color_write_grant,

    // 0 even, 1 odd
    input  wire [1:0]    warp_request,
    input  wire [15:0]   warp_addr,
    output wire [1:0]    warp_grant,
    input  wire [1:0]    filter_request,
    input  wire [15:0]   filter_addr,
    output wire [1:0]    filter_grant,
    output reg  [1:0]    filter_waiting
);

    // mono even: search first, then the ingress write, then the warp
    wire       mono_even_search = search_valid[0];
    wire       mono_even_write_wanted = mono_write_request & ~mono_write_odd;
    wire       mono_even_write = ~mono_even_search & mono_even_write_wanted;
    wire       mono_even_read = ~mono_even_search & ~mono_even_write_wanted & warp_request[0];
    wire [7:0] mono_even_addr = mono_even_search ? search_addr[7:0] :
                               mono_even_write_wanted ? mono_write_addr :
                               warp_addr[7:0];

    assign warp_grant[0] = mono_even_read;

    sram_256x256 #(
        .INVERTED_WRITE (1)
    ) u_mono_even (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (mono_even_search | mono_even_write | mono_even_read),
        .we          (mono_even_write),
        .addr        (mono_even_addr),
        .write_data  (mono_write_data_inverted),
        .read_data   (read_data[255:0])
    );

    // mono odd: search first, then the ingress write, then the warp
    wire       mono_odd_search = search_valid[1];
    wire       mono_odd_write_wanted = mono_write_request & mono_write_odd;
    wire       mono_odd_write = ~mono_odd_search & mono_odd_write_wanted;
    wire       mono_odd_read = ~mono_odd_search & ~mono_odd_write_wanted & warp_request[1];
    wire [7:0] mono_odd_addr = mono_odd_search ? search_addr[15:8] :
                              mono_odd_write_wanted ? mono_write_addr :
                              warp_addr[15:8];

    assign warp_grant[1] = mono_odd_read;

    sram_256x256 #(
        .INVERTED_WRITE (1)
    ) u_mono_odd (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (mono_odd_search | mono_odd_write | mono_odd_read),
        .we          (mono_odd_write),
        .addr        (mono_odd_addr),
        .write_data  (mono_write_data_inverted),
        .read_data   (read_data[511:256])
    );

    // color even: search first, then the ingress write, then the filter
    wire       color_even_search = search_valid[2];
    wire       color_even_write_wanted = color_write_request & ~color_write_odd;
    wire       color_even_write = ~color_even_search & color_even_write_wanted;
    wire       color_even_read = ~color_even_search & ~color_even_write_wanted & filter_request[0];
    wire [7:0] color_even_addr = color_even_search ? search_addr[23:16] :
                                color_even_write_wanted ? color_write_addr :
                                filter_addr[7:0];

    assign filter_grant[0] = color_even_read;

    sram_256x256 #(
        .INVERTED_WRITE (1)
    ) u_color_even (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (color_even_search | color_even_write | color_even_read),
        .we          (color_even_write),
        .addr        (color_even_addr),
        .write_data  (color_write_data_inverted),
        .read_data   (read_data[767:512])
    );

    // color odd: search first, then the ingress write, then the filter
    wire       color_odd_search = search_valid[3];
    wire       color_odd_write_wanted = color_write_request & color_write_odd;
    wire       color_odd_write = ~color_odd_search & color_odd_write_wanted;
    wire       color_odd_read = ~color_odd_search & ~color_odd_write_wanted & filter_request[1];
    wire [7:0] color_odd_addr = color_odd_search ? search_addr[31:24] :
                               color_odd_write_wanted ? color_write_addr :
                               filter_addr[15:8];

    assign filter_grant[1] = color_odd_read;

    sram_256x256 #(
        .INVERTED_WRITE (1)
    ) u_color_odd (
        .clk         (clk),
        .rst         (rst),
        .scan_enable (scan_enable),
        .ce          (color_odd_search | color_odd_write | color_odd_read),
        .we          (color_odd_write),
        .addr        (color_odd_addr),
        .write_data  (color_write_data_inverted),
        .read_data   (read_data[1023:768])
    );

    assign mono_write_grant = mono_even_write | mono_odd_write;
    assign color_write_grant = color_even_write | color_odd_write;

    // filter waits per color macro. The filter holds one column of words ahead, so after FILTER_WAIT refused
    // cycles in a row the search is asked to start no new window or reference row on that macro
    localparam [2:0] FILTER_WAIT = 3'd7;
    wire [1:0]   filter_refused = filter_request & ~filter_grant;
    reg  [2:0]   filter_wait_count [0:1];
    integer      m;

    always @(posedge clk) begin
        if (rst) begin
            filter_waiting <= 2'b00;
            for (m = 0; m < 2; m = m + 1)
                filter_wait_count[m] <= 3'd0;
        end else begin
            for (m = 0; m < 2; m = m + 1) begin
                if (!filter_refused[m])
                    filter_wait_count[m] <= 3'd0;
                else if (filter_wait_count[m] != FILTER_WAIT)
                    filter_wait_count[m] <= filter_wait_count[m] + 3'd1;
                filter_waiting[m] <= filter_refused[m] && filter_wait_count[m] >= FILTER_WAIT - 3'd1;
            end
        end
    end

endmodule
