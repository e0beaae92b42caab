// Sizes shared by the top and the bank.
package mob_pkg;

  // TABLE
`ifdef MOB_WAYS
  localparam int WAYS = `MOB_WAYS;             // ways per bank, 2 to 6
`else
  localparam int WAYS = 3;
`endif
  localparam int BANKS = 8;
  localparam int SETS = 32;
  localparam int PIPES = 3;                    // record intake pipes
  localparam int SLOTS = 4;                    // loads per retirement group

  // ADDRESS FIELDS
  localparam int LINE_W = 42;                  // PA[47:6]
  localparam int WORD_ADDR_W = 45;             // PA[47:3]
  localparam int BANK_W = 3;
  localparam int SET_W = 5;
  localparam int TAG_W = 34;
  localparam int INDEX_W = 8;
  localparam int COUNT_W = 9;                  // flush count, 1 to 256
  localparam int DATA_W = 64;

  // SRAM WORD
  localparam int WORD_W = 46;
  localparam int PARITY_W = 4;

  // SCAN
  localparam int BANK_CHAINS = 6;
  localparam int TOP_CLK_CHAINS = 5;
  localparam int TOP_CHAINS = TOP_CLK_CHAINS + 1;
  localparam int SCAN_W = BANKS * BANK_CHAINS + TOP_CHAINS;

endpackage
