// ----------------------------------------------------------------------------
// dpoa_pkg.sv
// Shared sizes, configuration and status records
// ----------------------------------------------------------------------------

package dpoa_pkg;

  // Sizes
  localparam int STREAMS       = 4;
  localparam int SCHED_ENTRIES = 32;
  localparam int SLOTS         = 64;
  localparam int RING_DEPTH    = 256;
  localparam int CB_DEPTH      = 128;
  localparam int CB_LOW_LEVEL  = 32;
  localparam int SDP_BITS      = 288;

  // Ingress packet types
  localparam logic [3:0] TYPE_MAIN       = 4'h1;
  localparam logic [3:0] TYPE_SDP        = 4'h2;
  localparam logic [3:0] TYPE_CLOCK_SYNC = 4'h3;
  localparam logic [3:0] TYPE_DESCRIPTOR = 4'h4;

  // Slot word types in the MTP trailer
  localparam logic [1:0] WORD_FILL = 2'd0;
  localparam logic [1:0] WORD_DATA = 2'd1;
  localparam logic [1:0] WORD_SDP  = 2'd2;

  // Per-stream configuration
  typedef struct packed {
    logic [23:0] mvid_nominal;
    logic [23:0] nvid;
    logic [31:0] latency;
    logic [15:0] words_per_line;
    logic [15:0] lines_per_frame;
  } stream_config_t;

  // Core-domain configuration snapshot
  typedef struct packed {
    logic                  enable;
    logic [3:0]            stream_enable;
    logic [4:0]            kp_shift;
    logic [4:0]            ki_shift;
    logic [4:0]            jitter_shift;
    logic [7:0]            fill_base;
    logic [SLOTS-1:0][3:0] slot_table;
    stream_config_t [3:0]  stream;
  } core_config_t;

  // Link-domain configuration snapshot
  typedef struct packed {
    logic scramble_enable;
  } link_config_t;

  // Per-stream status
  typedef struct packed {
    logic [23:0] mvid;
    logic [8:0]  fill_level;
    logic [7:0]  fill_target;
    logic [15:0] line;
    logic [1:0]  frame;
    logic [15:0] overflow_count;
    logic [15:0] underrun_count;
  } stream_status_t;

  // Core-domain status and event flags
  typedef struct packed {
    stream_status_t [3:0] stream;
    logic [15:0]          bad_packet_count;
    logic [15:0]          sdp_drop_count;
    logic [15:0]          discard_count;
  } core_status_t;

  // Link-domain status
  typedef struct packed {
    logic [15:0] idle_count;
  } link_status_t;

  // Core event pulses, one bit each
  typedef struct packed {
    logic bad_packet;
    logic sdp_dropped;
    logic discard;
    logic overflow;
    logic underrun;
  } core_events_t;

  // A step that would pass 0xFFFF leaves the counter at 0xFFFF
  function automatic logic [15:0] saturating_add(logic [15:0] count, logic [5:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {11'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endpackage
