module road_list (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        a_enable,
    input  logic [7:0]  a_address,
    input  logic [31:0] a_data,
    input  logic        b_enable,
    input  logic [7:0]  b_address,
    output logic [31:0] b_read_data,
    input  logic        test_select,
    input  logic        test_a_enable,
    input  logic [7:0]  test_a_address,
    input  logic [1:0]  test_a_data,
    input  logic        test_b_enable,
    input  logic        test_b_write,
    input  logic [7:0]  test_b_address,
    input  logic [1:0]  test_b_data,
    input  logic [1:0]  test_expected,
    output logic        test_mismatch
);

    // both road lists see the same multiplexer inputs, and synthesis would share one set between the
    // macros with long nets to both, so dont_touch keeps a set of its own at each macro's pins
    logic        a_select;
    (* dont_touch *) logic [7:0]  a_pin_address;
    (* dont_touch *) logic [31:0] a_pin_data;
    logic        b_select;
    logic        b_pin_write;
    (* dont_touch *) logic [7:0]  b_pin_address;
    logic [31:0] b_dout;
    logic [31:0] read_data;

    // self-test multiplexer, then the scan_en gating of the enables
    // test data bit 0 goes to the even bits of the word and bit 1 to the odd bits
    assign a_select = (test_select ? test_a_enable : a_enable) & ~scan_en;
    assign a_pin_address = test_select ? test_a_address : a_address;
    assign a_pin_data = test_select ? {16{test_a_data}} : a_data;
    assign b_select = (test_select ? test_b_enable : b_enable) & ~scan_en;
    // port B writes only in the self-test, so its data pins take the test data directly
    assign b_pin_write = test_select & test_b_write;
    assign b_pin_address = test_select ? test_b_address : b_address;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_select),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (a_pin_address),
        .A_DIN       (a_pin_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_select),
        .B_WEN       (b_pin_write),
        .B_REN       (~b_pin_write),
        .B_ADDR      (b_pin_address),
        .B_DIN       ({16{test_b_data}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // dout capture, no logic between
    always_ff @(posedge clk) begin
        read_data <= b_dout;
    end

    assign b_read_data = read_data;

    // self-test compare on the captured word, against the expected even and odd bits
    assign test_mismatch = read_data != {16{test_expected}};

endmodule
