// MBIST command fields
package mbist_pkg;

  // command word, broadcast registered to every collar
  localparam int CMD_W = ilv_pkg::MBIST_CMD_W;
  localparam int CMD_ACTIVE = 15;
  localparam int CMD_WRITE = 14;
  localparam int CMD_READ = 13;
  localparam int CMD_DATA_EVEN = 12;
  localparam int CMD_DATA_ODD = 11;
  localparam int CMD_MASK_EVEN = 10;
  localparam int CMD_MASK_ODD = 9;
  localparam int CMD_TWO_PORT_ONLY = 8;
  localparam int CMD_ADDR_LSB = 0;
  localparam int CMD_ADDR_W = 8;

  // result segment per collar {fail, first failing address}
  localparam int RESULT_W = 1 + CMD_ADDR_W;

  // macros
  localparam int COLLARS_PER_PART = 8;
  localparam int TOP_COLLARS = 2;
  localparam int MACROS = ilv_pkg::PARTITIONS * COLLARS_PER_PART + TOP_COLLARS;

endpackage
