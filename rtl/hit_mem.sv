module hit_mem (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        a_enable,
    input  logic [8:0]  a_address,
    input  logic [31:0] a_data,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [8:0]  b_address,
    input  logic [31:0] b_data,
    output logic [31:0] b_read_data
);

    logic        a_select;
    logic        b_select;
    logic [31:0] b_dout;
    logic [31:0] read_data;

    assign a_select = a_enable & ~scan_en;
    assign b_select = b_enable & ~scan_en;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_select),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (a_address),
        .A_DIN       (a_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_select),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_address),
        .B_DIN       (b_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // dout capture, no logic between
    always_ff @(posedge clk) begin
        read_data <= b_dout;
    end

    assign b_read_data = read_data;

endmodule
