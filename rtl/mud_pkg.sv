// Shared sizes, formats and latency constants of the detector.
package mud_pkg;

  // ORGANIZATION
  localparam int LANES = 4;
  localparam int ENGINES = 2;                     // engines per lane
  localparam int SLOTS = 4;                       // users per engine, interleaved
  localparam int USERS = LANES * ENGINES * SLOTS; // 32
  localparam int STAGES = 3;

  // RECORD
  localparam int SAMPLES_PER_SYMBOL = 12;
  localparam int SYMBOLS = 256;
  localparam int RECORD_SAMPLES = 3072;
  localparam int PULSE_TAPS = 48;
  localparam int TIMING_MAX = 15;
  localparam int PASS_SAMPLES = RECORD_SAMPLES + (PULSE_TAPS - SAMPLES_PER_SYMBOL) + TIMING_MAX; // 3123
  localparam int PASS_CYCLES = SLOTS * PASS_SAMPLES;                                             // 12492
  localparam int PASS_TURNAROUND = 96;   // least cycles from the last sample of a pass to the next seq_start

  // WORD FORMATS
  localparam int SAMPLE_BITS = 10;
  localparam int RESIDUAL_BITS = 14;
  localparam int REGEN_BITS = 12;
  localparam int SOFT_BITS = 16;
  localparam int SOFT_ONE = 16384;
  localparam int DECISION_BITS = 8;

  // PARAMETERS
  localparam int FIELD_AMPLITUDE = 0;
  localparam int FIELD_PHASE = 1;
  localparam int FIELD_FREQUENCY = 2;
  localparam int FIELD_TIMING = 3;
  localparam int PHASE_BITS = 20;        // NCO accumulator, a full turn is 2**20

  // MEMORIES
  localparam int SRAM_WORDS = 512;
  localparam int SRAM_ADDR_BITS = 9;
  localparam int SRAM_DATA_BITS = 64;
  localparam int RECORD_WORDS = 1024;    // three samples a word
  localparam int RESIDUAL_WORDS = 1536;  // two samples a word
  localparam int BANK_WORDS_PER_USER = 64;

  // EXCHANGE TIMING
  localparam int RES_LATENCY = 5;        // residual SRAM read edge to engine input register
  localparam int RES_PORT_OFFSET = 4;    // residual sample n at the lane port from seq_start + 4 + 4n, for 4 cycles
  localparam int CFG_READ_LATENCY = 2;   // cfg address at the lane port to cfg_rdata at the lane port
  localparam int DEC_MAX_LATENCY = 32;   // dec_req to dec_valid, upper bound

  // RESETS
  localparam int RESET_MIN_CYCLES = 32;  // least reset length in clk cycles, for every reset

  // TOP
  localparam int GATE_MARGIN = 8;        // lane clock edges before and after a cfg access, and before a record's first pass
  localparam int STREAM_FIFO_DEPTH = 16; // covers the pointer round trip at full stream rate
  localparam int STREAM_FIFO_ADDR_BITS = 4;
  localparam logic [31:0] BLOCK_ID = 32'h4D55_4401;

endpackage
