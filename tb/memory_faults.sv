package memory_faults;

  localparam int MEMORIES = 6;

  // plan[3:0] kind
  localparam logic [3:0] NO_FAULT = 4'd0;
  localparam logic [3:0] STUCK_CELL = 4'd1;
  localparam logic [3:0] COUPLING = 4'd2;
  localparam logic [3:0] ADDRESS_PIN = 4'd3;
  localparam logic [3:0] DATA_PIN = 4'd4;
  localparam logic [3:0] DATA_BRIDGE = 4'd5;

  // one fault for each memory, numbered as in TEST_STATUS.fail; written by the testbench only
  // while no memory is accessed
  logic [63:0] plan [MEMORIES];

  // each SRAM model enters its own instance path here at time 0
  string model_path [MEMORIES];

endpackage
