// Shared constants of the pose engine.
package p3p_pkg;

  // REGISTER FILE
  localparam int REGS       = 32;
  localparam int READ_PORTS = 8;
  localparam int WRITE_PORTS = 4;
  localparam int LOAD_PORT  = 3;              // shared by loads, divide/square root and compare

  // ISSUE TO DEPENDENT READ, IN CYCLES
  localparam int LAT_FMA    = 6;
  localparam int LAT_CMP    = 3;
  localparam int LAT_DSQ    = 16;
  localparam int LAT_MEM    = 3;              // memory read request to captured data

  // OPERAND SELECT
  localparam logic [3:0] SEL_ZERO = 4'd8;
  localparam logic [3:0] SEL_ONE  = 4'd9;

  // COMPARE UNIT
  localparam logic [2:0] CMP_LT  = 3'd0;
  localparam logic [2:0] CMP_LE  = 3'd1;
  localparam logic [2:0] CMP_EQ  = 3'd2;
  localparam logic [2:0] CMP_MIN = 3'd3;
  localparam logic [2:0] CMP_MAX = 3'd4;
  localparam logic [2:0] CMP_SEL = 3'd5;
  localparam logic [2:0] CMP_ABS = 3'd6;
  localparam logic [2:0] CMP_F2I = 3'd7;

  localparam logic [1:0] FLAG_NONE  = 2'd0;
  localparam logic [1:0] FLAG_DEPTH = 2'd1;
  localparam logic [1:0] FLAG_TEST  = 2'd2;
  localparam logic [1:0] FLAG_COND  = 2'd3;

  // FP32 CONSTANTS
  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE  = 32'h3F80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

  // RESULT STATUS
  localparam logic [3:0] ERR_OK        = 4'd0;
  localparam logic [3:0] ERR_NO_POSE   = 4'd1;
  localparam logic [3:0] ERR_TOO_MANY  = 4'd2;
  localparam logic [3:0] ERR_BAD_TLAST = 4'd3;
  localparam logic [3:0] ERR_TUSER     = 4'd4;
  localparam logic [3:0] ERR_TOO_FEW   = 4'd5;

  localparam logic [1:0] STOP_TABLE  = 2'd0;
  localparam logic [1:0] STOP_MAX    = 2'd1;
  localparam logic [1:0] STOP_BUDGET = 2'd2;
  localparam logic [1:0] STOP_NONE   = 2'd3;

  // HYPOTHESIS RAM ROWS
  localparam logic [7:0] ROW_TABLE     = 8'h00;
  localparam logic [7:0] ROW_CANDIDATE = 8'h40;
  localparam logic [7:0] ROW_BEST      = 8'h58;
  localparam logic [7:0] ROW_STATE     = 8'h5E;
  localparam logic [7:0] ROW_SPILL     = 8'h60;
  localparam logic [7:0] ROW_LOG_FIRST = 8'h70;
  localparam logic [7:0] ROW_LOG_LAST  = 8'hFF;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_IRQ           = 12'h008;
  localparam logic [11:0] ADDR_SEED          = 12'h00C;
  localparam logic [11:0] ADDR_MAX_ITER      = 12'h010;
  localparam logic [11:0] ADDR_CYCLE_BUDGET  = 12'h014;
  localparam logic [11:0] ADDR_THR2          = 12'h018;
  localparam logic [11:0] ADDR_SPRT_INLIER   = 12'h01C;
  localparam logic [11:0] ADDR_SPRT_OUTLIER  = 12'h020;
  localparam logic [11:0] ADDR_SPRT_LIMIT    = 12'h024;
  localparam logic [11:0] ADDR_PROSAC_GROWTH = 12'h028;
  localparam logic [11:0] ADDR_ITER_COUNT    = 12'h02C;
  localparam logic [11:0] ADDR_BEST_INLIERS  = 12'h030;

  localparam logic [31:0] SEED_RESET   = 32'h1234_5678;
  localparam logic [31:0] SEED_FOR_ZERO = 32'h2545_F491;

endpackage
