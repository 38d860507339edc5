module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

  sram_2p_faulty #(.ADDRESS_BITS(9)) u_faulty (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

  sram_2p_faulty #(.ADDRESS_BITS(8)) u_faulty (.*);

endmodule

// The kit's functional model with a fault of memory_faults::plan on its pins or in its array. With no
// fault planned every pin reaches the kit's core unchanged.
module sram_2p_faulty #(
    parameter int ADDRESS_BITS = 9
) (
    input                     A_CLK,
    input                     A_MEN,
    input                     A_WEN,
    input                     A_REN,
    input  [ADDRESS_BITS-1:0] A_ADDR,
    input  [31:0]             A_DIN,
    input                     A_DLY,
    output [31:0]             A_DOUT,
    input  [31:0]             A_BM,
    input                     A_BIST_CLK,
    input                     A_BIST_EN,
    input                     A_BIST_MEN,
    input                     A_BIST_WEN,
    input                     A_BIST_REN,
    input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  [31:0]             A_BIST_DIN,
    input  [31:0]             A_BIST_BM,
    input                     B_CLK,
    input                     B_MEN,
    input                     B_WEN,
    input                     B_REN,
    input  [ADDRESS_BITS-1:0] B_ADDR,
    input  [31:0]             B_DIN,
    input                     B_DLY,
    output [31:0]             B_DOUT,
    input  [31:0]             B_BM,
    input                     B_BIST_CLK,
    input                     B_BIST_EN,
    input                     B_BIST_MEN,
    input                     B_BIST_WEN,
    input                     B_BIST_REN,
    input  [ADDRESS_BITS-1:0] B_BIST_ADDR,
    input  [31:0]             B_BIST_DIN,
    input  [31:0]             B_BIST_BM
);

  // which memory this is, from the instance path in the RTL or a flat netlist
  int memory = -1;

  function automatic int memory_number(input string path);
    string names [memory_faults::MEMORIES];
    names = '{"u_hit_mem0", "u_hit_mem1", "u_hit_mem2", "u_hit_mem3", "u_road_list0", "u_road_list1"};
    for (int number = 0; number < memory_faults::MEMORIES; number++)
      for (int start = 0; start + names[number].len() <= path.len(); start++)
        if (path.substr(start, start + names[number].len() - 1) == names[number])
          return number;
    return -1;
  endfunction

  initial begin
    memory = memory_number($sformatf("%m"));
    if (memory >= 0)
      memory_faults::model_path[memory] = $sformatf("%m");
  end

  // plan fields
  logic [63:0]             plan;
  logic [3:0]              kind;
  logic                    value;
  logic                    rising;
  logic                    port;
  logic [4:0]              bit_index;
  logic [ADDRESS_BITS-1:0] address;
  logic [4:0]              victim_bit;
  logic [ADDRESS_BITS-1:0] victim_address;

  assign plan = memory >= 0 ? memory_faults::plan[memory] : 64'd0;
  assign kind = plan[3:0];
  assign value = plan[4];
  assign rising = plan[5];
  assign port = plan[6];
  assign bit_index = plan[12:8];
  assign address = plan[16 +: ADDRESS_BITS];
  assign victim_bit = plan[36:32];
  assign victim_address = plan[40 +: ADDRESS_BITS];

  // pins as the fault leaves them
  logic [ADDRESS_BITS-1:0] a_address;
  logic [ADDRESS_BITS-1:0] b_address;
  logic [31:0]             a_data;
  logic [31:0]             b_data;

  function automatic logic [ADDRESS_BITS-1:0] faulty_address(input logic [ADDRESS_BITS-1:0] pins, input logic this_port);
    logic [ADDRESS_BITS-1:0] word;
    word = pins;
    if (kind == memory_faults::ADDRESS_PIN && port == this_port)
      word[bit_index] = value;
    return word;
  endfunction

  function automatic logic [31:0] faulty_data(input logic [31:0] pins, input logic [ADDRESS_BITS-1:0] word,
                                              input logic this_port);
    logic [31:0] data;
    logic        joined;
    data = pins;
    if (kind == memory_faults::DATA_PIN && port == this_port)
      data[bit_index] = value;
    if (kind == memory_faults::DATA_BRIDGE && port == this_port) begin
      joined = value ? data[bit_index] | data[bit_index + 1] : data[bit_index] & data[bit_index + 1];
      data[bit_index] = joined;
      data[bit_index + 1] = joined;
    end
    if (kind == memory_faults::STUCK_CELL && word == address)
      data[bit_index] = value;
    return data;
  endfunction

  always_comb begin
    a_address = faulty_address(A_ADDR, 1'b0);
    b_address = faulty_address(B_ADDR, 1'b1);
    a_data = faulty_data(A_DIN, a_address, 1'b0);
    b_data = faulty_data(B_DIN, b_address, 1'b1);
  end

  // coupling: a write that moves the aggressor bit in the planned direction sets the victim bit
  // after the write, through the array of the kit's core
  task automatic couple(input logic [ADDRESS_BITS-1:0] word, input logic [31:0] data, input logic [31:0] mask);
    logic old_bit;
    logic new_bit;
    if (word != address)
      return;
    old_bit = u_core.mem_arr[word][bit_index];
    new_bit = mask[bit_index] ? data[bit_index] : old_bit;
    if (old_bit != new_bit && new_bit == rising)
      u_core.mem_arr[victim_address][victim_bit] <= value;
  endtask

  always @(posedge A_CLK)
    if (kind == memory_faults::COUPLING && !A_BIST_EN && A_MEN && A_WEN)
      couple(a_address, a_data, A_BM);

  always @(posedge B_CLK)
    if (kind == memory_faults::COUPLING && !B_BIST_EN && B_MEN && B_WEN)
      couple(b_address, b_data, B_BM);

  SRAM_2P_behavioral_bm_bist #(
      .P_DATA_WIDTH(32),
      .P_ADDR_WIDTH(ADDRESS_BITS)
  ) u_core (
      .A_CLK       (A_CLK),
      .A_MEN       (A_MEN),
      .A_WEN       (A_WEN),
      .A_REN       (A_REN),
      .A_ADDR      (a_address),
      .A_DLY       (A_DLY),
      .A_DIN       (a_data),
      .A_DOUT      (A_DOUT),
      .A_BM        (A_BM),
      .A_BIST_CLK  (A_BIST_CLK),
      .A_BIST_EN   (A_BIST_EN),
      .A_BIST_MEN  (A_BIST_MEN),
      .A_BIST_WEN  (A_BIST_WEN),
      .A_BIST_REN  (A_BIST_REN),
      .A_BIST_ADDR (A_BIST_ADDR),
      .A_BIST_DIN  (A_BIST_DIN),
      .A_BIST_BM   (A_BIST_BM),
      .B_CLK       (B_CLK),
      .B_MEN       (B_MEN),
      .B_WEN       (B_WEN),
      .B_REN       (B_REN),
      .B_ADDR      (b_address),
      .B_DLY       (B_DLY),
      .B_DIN       (b_data),
      .B_DOUT      (B_DOUT),
      .B_BM        (B_BM),
      .B_BIST_CLK  (B_BIST_CLK),
      .B_BIST_EN   (B_BIST_EN),
      .B_BIST_MEN  (B_BIST_MEN),
      .B_BIST_WEN  (B_BIST_WEN),
      .B_BIST_REN  (B_BIST_REN),
      .B_BIST_ADDR (B_BIST_ADDR),
      .B_BIST_DIN  (B_BIST_DIN),
      .B_BIST_BM   (B_BIST_BM)
  );

endmodule
