// Ameland-AGE formats
package age_pkg;

  // Beat and header widths
  localparam int BEAT_BITS = 256;
  localparam int HEADER_BITS = 32;
  localparam int TOKEN_BITS = 40;
  localparam int CONTROL_BITS = 64;
  localparam int TAG_BITS = 26;

  // Header of a first beat
  typedef struct packed {
    logic        start;
    logic [1:0]  length;
    logic [5:0]  slot;
    logic [5:0]  chunk;
    logic        forward;
    logic [15:0] reserved;
  } first_header_t;

  // Header of any other beat
  typedef struct packed {
    logic        start;
    logic        poison;
    logic [29:0] reserved;
  } next_header_t;

  // Control-lane packet kinds
  localparam logic [3:0] CONTROL_CREDIT = 4'd1;
  localparam logic [3:0] CONTROL_OPEN = 4'd2;
  localparam logic [3:0] CONTROL_CONFIG = 4'd3;

  // Credit return packet
  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  unused_59;
    logic [1:0]  channel;
    logic [1:0]  unused_55;
    logic [5:0]  slot;
    logic [3:0]  unused_47;
    logic [3:0]  step_low;
    logic [31:0] unused_39;
    logic [7:0]  count;
  } credit_packet_t;

  // Slot open packet
  typedef struct packed {
    logic [3:0] kind;
    logic [5:0] unused_59;
    logic [5:0] slot;
    logic [7:0] context_index;
    logic [7:0] step;
    logic [1:0] unused_31;
    logic [5:0] expected_minus_one;
    logic       forward;
    logic [7:0] initial_credit;
    logic [5:0] next_slot;
    logic       next_forward;
    logic [7:0] unused_7;
  } open_packet_t;

  // Top configuration part
  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  part;
    logic [28:0] unused_57;
    logic [28:0] data;
  } config_packet_t;

  // Sideband token
  typedef struct packed {
    logic        valid;
    logic [2:0]  destination;
    logic [2:0]  source;
    logic [1:0]  kind;
    logic [30:0] payload;
  } token_t;

  // Nodes and token kinds
  localparam logic [2:0] NODE_TOP = 3'd4;
  localparam logic [1:0] TOKEN_NUMBERING = 2'd0;
  localparam logic [1:0] TOKEN_CREDIT = 2'd1;
  localparam logic [1:0] TOKEN_CONFIG = 2'd2;
  localparam logic [1:0] TOKEN_COMPLETION = 2'd3;

  // Credit token payload
  typedef struct packed {
    logic [8:0] unused_30;
    logic [5:0] slot;
    logic [3:0] unused_15;
    logic [3:0] step_low;
    logic [7:0] count;
  } credit_payload_t;

  // Configuration token payload
  typedef struct packed {
    logic [1:0]  part;
    logic [28:0] data;
  } config_payload_t;

  // Completion token payload, slot closed
  typedef struct packed {
    logic       error;
    logic       lost;
    logic       status;
    logic [7:0] context_index;
    logic [7:0] step;
    logic [5:0] slot;
    logic [5:0] count_minus_one;
  } closed_payload_t;

  // Completion token payload, error
  typedef struct packed {
    logic        error;
    logic        lost;
    logic [2:0]  code;
    logic [13:0] unused_25;
    logic [5:0]  slot;
    logic [5:0]  chunk;
  } error_payload_t;

  // Completion reservation payload
  typedef struct packed {
    logic [24:0] unused_30;
    logic [5:0]  count;
  } reservation_payload_t;

  // Error codes
  localparam logic [2:0] ERROR_HEADER = 3'd1;
  localparam logic [2:0] ERROR_CLOSED = 3'd2;
  localparam logic [2:0] ERROR_DUPLICATE = 3'd3;
  localparam logic [2:0] ERROR_BAD_CHUNK = 3'd4;
  localparam logic [2:0] ERROR_WRITE = 3'd5;

  // Landing tag
  typedef struct packed {
    logic [7:0] context_index;
    logic [7:0] step;
    logic [5:0] chunk;
    logic [3:0] beat;
  } landing_tag_t;

  // Staged chunk descriptor
  typedef struct packed {
    logic [7:0] address;
    logic [3:0] first_index;
    logic [1:0] length;
    logic [5:0] slot;
    logic [5:0] chunk;
    logic [1:0] unused_1;
  } descriptor_t;

  // Completion record on cq
  localparam logic [1:0] RECORD_CLOSED = 2'd1;
  localparam logic [1:0] RECORD_ERROR = 2'd2;

  // Reservations held by a channel after reset
  localparam int RESERVATIONS = 32;

endpackage
