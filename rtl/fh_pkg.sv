// Shared sizes and formats of the mapper card
package fh_pkg;

    // card
    localparam int LINKS = 8;
    localparam int LANES = 5;

    // time units of 1/2.4 GHz
    localparam int TIME_BITS       = 32;
    localparam int UNITS_PER_TICK  = 32;   // clk_core, 75 MHz
    localparam int UNITS_PER_SAMPLE = 5;   // output sample, 480 MS/s
    localparam int UNITS_PER_CYCLE = 20;   // clk_ctx, 120 MHz
    localparam int UNITS_PER_BIT   = 10;   // client bit, 240 Mb/s
    localparam int UNITS_PER_WORD  = 640;  // 64 client bits
    localparam int TICK_BITS       = TIME_BITS - 5;

    // client words and sequence numbers
    localparam int SEQ_BITS        = 16;
    localparam int STAMP_EVERY_LOG2 = 5;   // every 32nd word carries a stamp

    // aggregate frame
    localparam int FRAME_BLOCKS    = 100;
    localparam int OH_BLOCKS       = 5;
    localparam int SLOTS           = 95;
    localparam int CLIENT_SLOTS    = 88;
    localparam int SLOTS_PER_CLIENT = 11;
    localparam int FRAME_NUM_BITS  = 16;
    localparam logic [7:0] OH_MARKER = 8'hB5;
    localparam logic [1:0] HDR_DATA    = 2'b01;
    localparam logic [1:0] HDR_CONTROL = 2'b10;

    // elastic buffer
    localparam int EB_ADDR_BITS    = 11;   // 2,048 words of 72 bits
    localparam int EB_SETPOINT_DEFAULT = 1024;
    // register stages between line_tx and the buffer, each way
    localparam int READ_REQUEST_STAGES = 2;
    localparam int READ_RETURN_STAGES  = 2;

    // NCO word: output bits per sample, 32 fraction bits
    localparam logic [31:0] NCO_NOMINAL = 32'h8000_0000;

    // timestamp record carried in the frame overhead
    typedef struct packed {
        logic                  valid;
        logic [2:0]            client;
        logic [SEQ_BITS-1:0]   seq;       // stamped word
        logic [4:0]            offset;    // stamped bit is 2 * offset
        logic [TIME_BITS-1:0]  time_in;   // arrival time of the stamped bit
        logic [SEQ_BITS-1:0]   first_seq; // first data block of the client in this frame
    } record_t;

    // stamp from line_rx, held stable between toggles
    typedef struct packed {
        logic [SEQ_BITS-1:0]   seq;
        logic [4:0]            offset;
        logic [TIME_BITS-1:0]  time_in;
    } stamp_t;

    // loopback field of LINK_CTRL, 3 acts as none
    localparam logic [1:0] LOOPBACK_CARD    = 2'd1;
    localparam logic [1:0] LOOPBACK_NETWORK = 2'd2;

    // per-link configuration, clk_core
    typedef struct packed {
        logic                  enable;
        logic [1:0]            loopback;
        logic [1:0]            group;        // 0 = not grouped
        logic                  d_from_reg;
        logic [TIME_BITS-1:0]  d_value;      // tu, used when d_from_reg
        logic [11:0]           setpoint;     // words
        logic [3:0]            center_log2;  // records in the centering window
    } link_cfg_t;

    // loop settings shared by all links, clk_core
    typedef struct packed {
        logic [4:0]            acq_kp;
        logic [4:0]            acq_ki;
        logic [4:0]            trk_kp;
        logic [4:0]            trk_ki;
        logic [7:0]            acq_updates;
    } loop_cfg_t;

    typedef enum logic [2:0] {
        LOOP_DISABLED    = 3'd0,
        LOOP_CENTERING   = 3'd1,
        LOOP_START       = 3'd2,
        LOOP_ACQUISITION = 3'd3,
        LOOP_TRACKING    = 3'd4,
        LOOP_HOLDOVER    = 3'd5
    } loop_mode_t;

    // line_tx command, clk_core to clk_ctx
    typedef enum logic [1:0] {
        TX_IDLE  = 2'd0,
        TX_START = 2'd1,
        TX_FREQ  = 2'd2    // frequency update only, mode unchanged
    } tx_cmd_t;

    typedef struct packed {
        tx_cmd_t               cmd;
        logic [31:0]           freq;
        logic [SEQ_BITS-1:0]   start_seq;
        logic [TIME_BITS-1:0]  start_time;
    } tx_ctl_t;

    typedef struct packed {
        logic [SEQ_BITS-1:0]   seq;
        logic [4:0]            offset;
    } meas_req_t;

    typedef struct packed {
        logic                  late;
        logic [SEQ_BITS-1:0]   seq;
        logic [TIME_BITS-1:0]  time_out;
    } meas_t;

    // per-link status, clk_core
    typedef struct packed {
        logic                  card_loop;     // card loopback in effect
        logic                  network_loop;  // network loopback in effect
        logic [9:0]            loop_fill;     // words
        logic                  los;
        logic                  aligned;       // demapper write side aligned
        loop_mode_t            mode;
        logic [15:0]           fill;          // words
        logic [31:0]           freq;
        logic [31:0]           phase_err;     // last e, tu
        logic [TIME_BITS-1:0]  d;
    } link_status_t;

    // per-link event pulses, clk_core, one cycle each
    typedef struct packed {
        logic [9:0]            loop_drop_words;  // with loop_drop
        logic                  loop_drop;
        logic                  fifo_overflow;
        logic                  holdover;
        logic                  recenter;
        logic                  underrun;
        logic                  seq_slip;
        logic                  header_error;
        logic                  group_alarm;
    } link_events_t;

    // the deframer's frame and slot bus, as the framer's copy for card
    // loopback carries it
    typedef struct packed {
        logic                  frame_valid;
        logic                  frame_ok;
        logic [LINKS-1:0][3:0] frame_cn;
        record_t               frame_record;
        logic                  slot_valid;
        logic [2:0]            slot_client;
        logic [3:0]            slot_number;
        logic [1:0]            slot_header;
        logic [63:0]           slot_data;
    } frame_bus_t;

    // aggregate receive phase search, host side
    typedef struct packed {
        logic                  host_override;
        logic [4:0]            position;     // override position, 0 to 23
        logic                  start;        // one-cycle request
        logic [15:0]           dwell_us;
        logic [15:0]           retry_us;
    } phase_cfg_t;

    typedef struct packed {
        logic [4:0]            position;
        logic                  running;
        logic                  found;        // last search found a window
        logic                  completed;    // a search has ended since reset
        logic [11:0]           pass_map;     // bit k for the k-th position tried
        logic [4:0]            centre;
    } phase_status_t;

    function automatic logic [TICK_BITS-1:0] gray_encode(input logic [TICK_BITS-1:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [TICK_BITS-1:0] gray_decode(input logic [TICK_BITS-1:0] g);
        logic [TICK_BITS-1:0] b;
        b[TICK_BITS-1] = g[TICK_BITS-1];
        for (int i = TICK_BITS - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
        return b;
    endfunction

endpackage
