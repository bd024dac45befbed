module mcr_port_rx_check
  import mcr_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic [WORD_BITS-1:0]                  word,
  input  logic [1:0]                            word_lane,
  input  logic                                  word_valid,
  input  logic                                  word_sof,
  input  logic                                  word_eof,
  input  logic                                  word_first,
  input  logic [CLASSES-1:0]                    credit_available,
  input  logic [CLASSES-1:0][CELL_BITS-1:0]     head_cell,
  output logic                                  take_valid,
  output logic                                  take_class,
  input  logic [CLASSES-1:0][RECORD_BITS-1:0]   tail_slot,
  output logic                                  push_valid,
  output logic                                  push_class,
  output logic [CELL_BITS-1:0]                  push_cell,
  output logic [GROUP_BITS-1:0]                 push_group,
  output logic                                  push_drop,
  output logic                                  end_valid,
  output logic                                  end_class,
  output logic [RECORD_BITS-1:0]                end_slot,
  output logic                                  end_drop,
  output logic                                  stage_valid,
  output logic [WORD_INDEX_BITS-1:0]            stage_index,
  output logic [WORD_BITS-1:0]                  stage_word,
  output logic [CELL_BITS-1:0]                  stage_cell,
  output logic                                  event_rx_flit,
  output logic                                  event_delimiter,
  output logic                                  event_length,
  output logic                                  event_crc,
  output logic                                  event_hop
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_OPEN,
    STATE_TAIL,
    STATE_SKIP
  } state_t;

  state_t                  state;
  logic [2:0]              beats;
  logic                    flit_class;
  logic [RECORD_BITS-1:0]  flit_slot;
  logic [CELL_BITS-1:0]    flit_cell;
  logic                    length_bad;
  logic                    hop_zero;
  logic                    normal_pending;

  logic                    beat_start;
  logic                    header_class;
  logic [HOP_BITS-1:0]     header_hop;
  logic [LENGTH_BITS-1:0]  header_length;
  logic                    starting;
  logic                    credited;
  logic                    continuing;
  logic                    broken;
  logic                    last_beat;
  logic                    runt;
  logic                    full_end;
  logic                    too_long;
  logic                    stray;
  logic                    accept;
  logic [2:0]              accept_beat;
  logic                    beat_accept;
  logic [2:0]              beat_number;

  logic                    normal_now;
  logic                    normal_drop;
  logic                    early_valid;
  logic                    early_class;
  logic [RECORD_BITS-1:0]  early_slot;
  logic                    early_delimiter;
  logic                    early_length;
  logic                    new_delimiter;
  logic                    new_length;
  logic                    late_delimiter;
  logic                    late_length;

  logic [31:0]             crc_state;
  logic [31:0]             crc_start;
  logic [31:0]             crc_next;
  logic                    crc_match;

  // beat decode, once per beat with word 0 of the beat
  assign beat_start = word_lane == 2'd0;
  assign header_class = word[CLASS_BIT];
  assign header_hop = word[HOP_LSB +: HOP_BITS];
  assign header_length = word[LENGTH_LSB +: LENGTH_BITS];

  assign starting = beat_start && word_valid && word_sof;
  assign credited = starting && credit_available[header_class];
  assign continuing = beat_start && state == STATE_OPEN && word_valid && !word_sof;
  assign broken = beat_start && state == STATE_OPEN && !(word_valid && !word_sof);
  assign last_beat = beats == 3'd7;
  assign runt = continuing && word_eof && !last_beat;
  assign full_end = continuing && word_eof && last_beat;
  assign too_long = continuing && !word_eof && last_beat;
  assign stray = beat_start && word_valid && !word_sof && state == STATE_IDLE;
  assign accept = credited || continuing;
  assign accept_beat = credited ? 3'd0 : beats;

  assign take_valid = credited;
  assign take_class = header_class;

  // delimiter state; a tail is discarded up to its eof, a flit broken by a
  // gap up to the next sof
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      beats <= 3'd0;
      normal_pending <= 1'b0;
    end else if (beat_start) begin
      normal_pending <= full_end;
      if (starting) begin
        beats <= 3'd1;
        if (word_eof) begin
          state <= STATE_IDLE;
        end else if (credited) begin
          state <= STATE_OPEN;
        end else begin
          state <= STATE_TAIL;
        end
      end else if (state == STATE_OPEN) begin
        beats <= beats + 3'd1;
        if (!word_valid) begin
          state <= STATE_SKIP;
        end else if (word_eof) begin
          state <= STATE_IDLE;
        end else if (last_beat) begin
          state <= STATE_TAIL;
        end
      end else if (state == STATE_TAIL) begin
        if (!word_valid) begin
          state <= STATE_SKIP;
        end else if (word_eof) begin
          state <= STATE_IDLE;
        end
      end
    end
  end

  // flit attributes, kept until the flit's last event
  always_ff @(posedge core_clk) begin
    if (credited) begin
      flit_class <= header_class;
      flit_slot <= tail_slot[header_class];
      flit_cell <= head_cell[header_class];
      length_bad <= header_length == '0 || header_length > LENGTH_BITS'(MAX_PAYLOAD);
      hop_zero <= header_hop == '0;
    end
  end

  // crc over words 0 to 30, compared while word 31 passes
  assign crc_start = word_first ? CRC_INIT : crc_state;

  mcr_port_crc u_crc (
    .state      (crc_start),
    .data       (word),
    .next_state (crc_next)
  );

  always_ff @(posedge core_clk) begin
    if (word_valid) begin
      crc_state <= crc_next;
    end
    crc_match <= ~crc_state == word[31:0];
  end

  // words to the write stage
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_accept <= 1'b0;
      beat_number <= 3'd0;
      stage_valid <= 1'b0;
      stage_index <= '0;
    end else begin
      if (beat_start) begin
        beat_accept <= accept;
        beat_number <= accept_beat;
      end
      stage_valid <= beat_start ? accept : beat_accept;
      stage_index <= {beat_start ? accept_beat : beat_number, word_lane};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_word <= word;
    stage_cell <= credited ? head_cell[header_class] : flit_cell;
  end

  // new lookup record, written by the lookup unit one cycle later
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= credited;
    end
    push_class <= header_class;
    push_cell <= head_cell[header_class];
    push_group <= word[GROUP_BITS-1:0];
    push_drop <= word_eof;
  end

  // a flit that ends early is known in the cycle with word 0 of its last beat
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      early_valid <= 1'b0;
      early_delimiter <= 1'b0;
      early_length <= 1'b0;
      new_delimiter <= 1'b0;
      new_length <= 1'b0;
      late_delimiter <= 1'b0;
      late_length <= 1'b0;
    end else begin
      early_valid <= broken || runt || too_long;
      early_delimiter <= broken;
      early_length <= runt || too_long;
      new_delimiter <= starting && !credited || stray;
      new_length <= credited && word_eof;
      late_delimiter <= new_delimiter;
      late_length <= new_length;
    end
    early_class <= flit_class;
    early_slot <= flit_slot;
  end

  // a full flit ends with its crc result, four cycles after its last beat
  assign normal_now = beat_start && normal_pending;
  assign normal_drop = length_bad || !crc_match || hop_zero;

  // record updates: full flits in cycles with lane 0, early ends with lane 1
  assign end_valid = normal_now || early_valid;
  assign end_class = normal_now ? flit_class : early_class;
  assign end_slot = normal_now ? flit_slot : early_slot;
  assign end_drop = normal_now ? normal_drop : 1'b1;

  // one statistics event per flit: full flits in lane 0, early ends in
  // lane 1, flits without a credit and stray beats in lane 2
  assign event_rx_flit = normal_now && !normal_drop;
  assign event_length = normal_now && length_bad || early_length || late_length;
  assign event_crc = normal_now && !length_bad && !crc_match;
  assign event_hop = normal_now && !length_bad && crc_match && hop_zero;
  assign event_delimiter = early_delimiter || late_delimiter;

`ifndef SYNTHESIS
  // The checks wait for a first reset of the minimum length (four edges), because core_reset
  // is itself a register and holds a random value until the reset pin has reached it.
  logic [3:0] reset_history;
  logic       reset_seen;

  initial begin
    reset_history = '0;
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    reset_history <= {reset_history[2:0], core_reset};
    if (reset_history == '1) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (!core_reset && reset_seen) begin
      assert (!(normal_now && early_valid));
    end
  end
`endif

endmodule
