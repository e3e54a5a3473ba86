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

  // LANE PIPELINE
  // Pass cycle k of the lane counter falls k + 2 cycles after seq_start at the lane port.
  // The regeneration runs one sample ahead of the residual, so its sample 0 is never computed and
  // is zero, because every user's first nonzero tap comes at sample 4 or later.
  localparam int REGEN_LEAD = 4;         // pass cycles between a sample's regeneration and its pass cycle
  localparam int REGEN_LATENCY = 5;      // regeneration first stage to the r register
  localparam int REGEN_CYCLES = PASS_CYCLES - REGEN_LEAD;
  localparam int ADDBACK_DELAY = RES_PORT_OFFSET + REGEN_LEAD - REGEN_LATENCY; // 3, r register to add-back
  localparam int SUM_FIRST_CYCLE = REGEN_LATENCY - REGEN_LEAD;                // lane sum register loads sample 0
  localparam int ADDBACK_FIRST_CYCLE = RES_PORT_OFFSET;                       // add-back of sample 0
  localparam int DETECT_FIRST_CYCLE = ADDBACK_FIRST_CYCLE + 1;                // derotation products of sample 0
  localparam int DEROTATE_DELAY = DETECT_FIRST_CYCLE + REGEN_LEAD - 3;         // 6, NCO output to derotation
  localparam int FILTER_FIRST_CYCLE = DETECT_FIRST_CYCLE + 2;                 // matched-filter taps of sample 0
  localparam int LANE_DRAIN = 32;        // pass cycles after the last sample until the engines stop

  // Pulse taps C[0] to C[47] with C[48] to C[51] zero, tap t at bits 8t+7:8t.
  localparam logic [52*8-1:0] PULSE_COEFFICIENTS = {
    8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd1, 8'd1, 8'd3, 8'd5, 8'd10, 8'd16,
    8'd25, 8'd38, 8'd54, 8'd73, 8'd94, 8'd118, 8'd142, 8'd166, 8'd188, 8'd208, 8'd225, 8'd238, 8'd248,
    8'd253, 8'd255, 8'd253, 8'd248, 8'd238, 8'd225, 8'd208, 8'd188, 8'd166, 8'd142, 8'd118, 8'd94, 8'd73,
    8'd54, 8'd38, 8'd25, 8'd16, 8'd10, 8'd5, 8'd3, 8'd1, 8'd1, 8'd0, 8'd0, 8'd0, 8'd0
  };

  // TOP
  localparam int GATE_MARGIN = 8;        // lane clock edges before and after a cfg access, and before a record's first pass
  localparam int STREAM_FIFO_DEPTH = 16; // entries between stream_clk and clk
  localparam int STREAM_FIFO_ADDR_BITS = 4;
  localparam logic [31:0] BLOCK_ID = 32'h4D55_4401;

endpackage
