// Clock recovery loop of one link.
// We find the playout delay D by centering (or take it from the register or
// the group master), start line_tx at the first word that is due far enough
// ahead, and then ask line_tx when each queued stamp's bit leaves. Each answer
// gives the time error e, which drives a PI filter whose output is the NCO
// word F. Holdover freezes F and idles the output until records come back.
module clock_recovery
    import fh_pkg::*;
#(
    /* verilator lint_off UNUSEDPARAM */
    parameter int LINK = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                   clk_core,
    input  logic                   rst_core_n,
    input  link_cfg_t              cfg,
    input  loop_cfg_t              loop_cfg,
    input  logic [TIME_BITS-1:0]   core_time,
    input  logic                   agg_up,
    input  logic                   rec_valid,
    input  logic                   client_idle,
    /* verilator lint_off UNUSEDSIGNAL */
    input  record_t                rec,
    input  logic [SEQ_BITS-1:0]    wr_seq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [15:0]            fill,
    input  logic                   is_master,
    input  logic [TIME_BITS-1:0]   group_d,
    input  logic                   group_d_valid,
    input  logic [31:0]            group_freq,
    input  logic                   group_tracked,
    output logic [TIME_BITS-1:0]   d_out,
    output logic                   d_valid,
    output logic [31:0]            freq_out,
    output logic                   freq_tracked,
    output link_status_t           status,
    output logic                   holdover_event,
    output logic                   recenter_event,
    output logic                   group_alarm,

    input  logic                   clk_ctx,
    input  logic                   rst_ctx_n,
    output logic                   tx_ctl_valid,
    output tx_ctl_t                tx_ctl,
    output logic                   meas_req_valid,
    output meas_req_t              meas_req,
    input  logic                   meas_valid,
    input  meas_t                  meas
);

    // 64 frames of 2.75 us at 75 MHz. A good frame with Cn 0 for the link
    // ends the records at once: the far mapper's client is stopped, disabled
    // or in its receive reset, and its FIFO is empty.
    localparam int RECORD_TIMEOUT = 13_200;
    typedef enum logic [3:0] {
        ST_DISABLED,
        ST_CENTER,
        ST_WAIT,
        ST_SEARCH,
        ST_STARTED,
        ST_ACQ,
        ST_TRACK,
        ST_HOLD
    } state_t;

    state_t state;

    // clk_ctx presence
    // After a clk_ctx reset we wait 256 cycles before a start, so that
    // time_base has reloaded sample_time.
    logic        ctx_up;
    logic [8:0]  ctx_guard;
    logic        ctx_ready;
    logic        ctx_ready_last;

    sync_bit ctx_sync (.clk(clk_core), .rst_n(rst_core_n), .d(rst_ctx_n), .q(ctx_up));

    assign ctx_ready = ctx_guard[8];

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            ctx_guard      <= '0;
            ctx_ready_last <= 1'b0;
        end else begin
            ctx_ready_last <= ctx_ready;
            if (!ctx_up)
                ctx_guard <= '0;
            else if (!ctx_guard[8])
                ctx_guard <= ctx_guard + 1'b1;
        end
    end

    // handshakes toward line_tx
    logic      ctl_ready;
    logic      ctl_send;
    tx_ctl_t   ctl_hold;
    logic      req_ready;
    logic      req_send;
    meas_req_t req_data;
    logic      result_valid;
    meas_t     result;

    cdc_handshake #(.WIDTH($bits(tx_ctl_t)), .SRC_RESET_NETWORK(1'b1)) ctl_crossing (
        .src_clk(clk_core), .src_rst_n(rst_core_n),
        .src_valid(ctl_send), .src_data(ctl_hold), .src_ready(ctl_ready),
        .dst_clk(clk_ctx), .dst_rst_n(rst_ctx_n),
        .dst_valid(tx_ctl_valid), .dst_data(tx_ctl)
    );

    cdc_handshake #(.WIDTH($bits(meas_req_t)), .SRC_RESET_NETWORK(1'b1)) req_crossing (
        .src_clk(clk_core), .src_rst_n(rst_core_n),
        .src_valid(req_send), .src_data(req_data), .src_ready(req_ready),
        .dst_clk(clk_ctx), .dst_rst_n(rst_ctx_n),
        .dst_valid(meas_req_valid), .dst_data(meas_req)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    cdc_handshake #(.WIDTH($bits(meas_t)), .DST_RESET_NETWORK(1'b1)) meas_crossing (
        .src_clk(clk_ctx), .src_rst_n(rst_ctx_n),
        .src_valid(meas_valid), .src_data(meas), .src_ready(),
        .dst_clk(clk_core), .dst_rst_n(rst_core_n),
        .dst_valid(result_valid), .dst_data(result)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // record capture
    logic                   cap_valid;
    logic [SEQ_BITS-1:0]    cap_seq;
    logic [4:0]             cap_offset;
    logic [TIME_BITS-1:0]   cap_time_in;
    logic [SEQ_BITS-1:0]    cap_span;
    logic [9:0]             cap_offset_tu;
    logic [TIME_BITS-1:0]   cap_now;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) cap_valid <= 1'b0;
        else             cap_valid <= rec_valid;
    end

    always_ff @(posedge clk_core) begin
        if (rec_valid) begin
            cap_seq       <= rec.seq;
            cap_offset    <= rec.offset;
            cap_time_in   <= rec.time_in;
            cap_span      <= rec.first_seq - rec.seq;
            cap_offset_tu <= {rec.offset, 4'd0} + {2'd0, rec.offset, 2'd0};
            cap_now       <= core_time;
        end
    end

    // arithmetic
    // Every sum of the loop goes through one 40-bit adder, stepped by a small
    // sequencer. A step takes five cycles, each ending in a register: the step
    // is decoded, the register file and the operand sources are read, the
    // operand is formed, the sum is formed, and the sum is used. A shift step
    // of the filter or of an average moves one bit every third cycle, so that
    // its checks on the accumulator can be registered twice. A record brings
    // at most one job of each kind every 22 us, and the longest job, the
    // filter followed by the group average, takes under 350 cycles. Times
    // wrap at 32 bits, so a step that forms a time difference keeps the low
    // 32 bits of the sum and extends their sign.
    localparam int AW = 40;

    typedef enum logic [5:0] {
        OP_IDLE,
        OP_CAP_TIME, OP_CAP_BASE, OP_CAP_NOW, OP_CAP_AGE, OP_CAP_SPAN9, OP_CAP_SPAN7,
        OP_CAP_FIRST, OP_CAP_CLEAR, OP_CAP_CLEARED, OP_CAP_SUM, OP_CAP_STORE,
        OP_END_LOAD, OP_END_SHIFT, OP_END_FIRST, OP_END_SET9, OP_END_SET7,
        OP_SRCH_DELAY, OP_SRCH_BASE, OP_SRCH_NOW, OP_SRCH_FLOOR, OP_SRCH_STEP, OP_SRCH_NEAR,
        OP_SRCH_TIME, OP_SRCH_LEAD, OP_SRCH_GROUP, OP_SRCH_SEED, OP_SRCH_HIGH, OP_SRCH_LOW, OP_SRCH_SPAN,
        OP_TGT_DELAY, OP_TGT_HEAD, OP_TGT_STORE,
        OP_FLT_OUT, OP_FLT_ERROR, OP_FLT_STORE_E, OP_FLT_SHIFT_P, OP_FLT_HIGH_P, OP_FLT_LOW_P, OP_FLT_STORE_P, OP_FLT_LOAD_I,
        OP_FLT_SHIFT_I, OP_FLT_HIGH_I, OP_FLT_LOW_I, OP_FLT_INTEG, OP_FLT_HIGH_N, OP_FLT_LOW_N,
        OP_FLT_NOMINAL, OP_FLT_BASE, OP_FLT_FREQ,
        OP_GRP_FREQ, OP_GRP_DIFF, OP_GRP_AVERAGE, OP_GRP_SHIFT, OP_GRP_ADD, OP_GRP_HIGH, OP_GRP_LOW,
        OP_GRP_CLEAR
    } op_t;

    typedef enum logic [3:0] {
        Y_CONST, Y_RF, Y_TIME_IN, Y_OFFSET, Y_NOW, Y_SPAN9, Y_SPAN7, Y_SET9, Y_SET7,
        Y_DELAY, Y_HEAD, Y_OUT, Y_GROUP_FREQ, Y_FREQ, Y_INTEG, Y_STEP
    } operand_t;

    // what the last stage of a step does with the sum and the accumulator
    typedef enum logic [3:0] {
        ACC_KEEP, ACC_SUM, ACC_WRAP, ACC_ZERO, ACC_IF_NEGATIVE, ACC_HIGH, ACC_LOW, ACC_HALVE, ACC_DOUBLE
    } acc_action_t;

    // steps whose last stage does more than update the accumulator
    typedef enum logic [4:0] {
        DO_NEXT, DO_PICK, DO_WINDOW, DO_END_LOAD, DO_HALVE, DO_END_SET7,
        DO_FLOOR, DO_STEP, DO_NEAR, DO_LEAD, DO_SPAN,
        DO_ERROR, DO_DOUBLE, DO_LOAD_I, DO_NOMINAL, DO_FREQ,
        DO_GRP_LOAD, DO_GRP_HIGH, DO_GRP_LOW
    } step_kind_t;

    // register file slots
    localparam logic [3:0] RF_BASE   = 4'd0;
    localparam logic [3:0] RF_FIRST  = 4'd1;
    localparam logic [3:0] RF_SUM    = 4'd2;
    localparam logic [3:0] RF_TARGET = 4'd3;
    localparam logic [3:0] RF_ERROR  = 4'd4;
    localparam logic [3:0] RF_P      = 4'd5;
    localparam logic [3:0] RF_GROUP  = 4'd6;

    localparam logic [AW-1:0] INTEG_LIMIT = AW'(859_000);

    // group average over 2^7 tracking updates, alarm beyond 2 ppm of F
    localparam int              GROUP_AVERAGE_LOG2 = 7;
    localparam logic [AW-1:0]   GROUP_LIMIT        = AW'(4_295);

    // stages of a step, one-hot
    localparam int STAGE_DECODE  = 0;
    localparam int STAGE_READ    = 1;
    localparam int STAGE_OPERAND = 2;
    localparam int STAGE_ADD     = 3;
    localparam int STAGE_USE     = 4;

    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [AW-1:0] wrap(input logic [AW-1:0] value);
        return {{(AW - 32){value[31]}}, value[31:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    op_t                    op;
    logic [4:0]             stage;
    logic [AW-1:0]          acc;
    logic [AW-1:0]          rf [16];
    logic [4:0]             shift_left;
    logic [3:0]             search_bit;
    logic [15:0]            search_bits;

    logic [TIME_BITS-1:0]   play_delay;
    logic [31:0]            freq;
    logic signed [31:0]     integ;
    logic [SEQ_BITS-1:0]    head_seq;
    logic [4:0]             head_offset;
    logic [TIME_BITS-1:0]   head_time;
    logic [31:0]            group_freq_q;
    logic                   group_tracked_q;
    logic                   group_pick_tracked;

    // step decode
    // The decode is tabulated for every value of op, so that each control bit
    // is a function of the six op bits alone and the table read stays
    // shallow.
    typedef struct packed {
        logic [15:0]   pick;
        logic [AW-1:0] konst;
        logic [3:0]    rf_addr;
        logic          rf_write;
        logic          from_zero;
        logic          subtract;
        acc_action_t   acc;
        step_kind_t    kind;
        op_t           next;
    } step_t;

    function automatic step_t step_decode(input op_t code);
        operand_t      dec_sel;
        logic [AW-1:0] dec_konst;
        logic [3:0]    dec_rf_addr;
        logic          dec_rf_write;
        logic          dec_from_zero;
        logic          dec_subtract;
        acc_action_t   dec_acc;
        step_kind_t    dec_kind;
        op_t           dec_next;
        dec_sel       = Y_CONST;
        dec_konst     = '0;
        dec_rf_addr   = RF_BASE;
        dec_rf_write  = 1'b0;
        dec_from_zero = 1'b0;
        dec_subtract  = 1'b0;
        case (code)
            OP_CAP_TIME:    begin dec_sel = Y_TIME_IN; dec_from_zero = 1'b1; end
            OP_CAP_BASE:    begin dec_sel = Y_OFFSET; dec_subtract = 1'b1; end
            OP_CAP_NOW:     begin dec_sel = Y_NOW; dec_from_zero = 1'b1; dec_rf_write = 1'b1; end
            OP_CAP_AGE:     begin dec_sel = Y_RF; dec_subtract = 1'b1; end
            OP_CAP_SPAN9:   begin dec_sel = Y_SPAN9; dec_subtract = 1'b1; end
            OP_CAP_SPAN7:   begin dec_sel = Y_SPAN7; dec_subtract = 1'b1; end
            OP_CAP_FIRST:   begin dec_sel = Y_RF; dec_rf_addr = RF_FIRST; dec_subtract = 1'b1; end
            OP_CAP_CLEAR:   begin dec_from_zero = 1'b1; dec_rf_addr = RF_FIRST; dec_rf_write = 1'b1; end
            OP_CAP_CLEARED: begin dec_rf_addr = RF_SUM; dec_rf_write = 1'b1; end
            OP_CAP_SUM:     begin dec_sel = Y_RF; dec_rf_addr = RF_SUM; end
            OP_CAP_STORE:   begin dec_rf_addr = RF_SUM; dec_rf_write = 1'b1; end
            OP_END_LOAD:    begin dec_sel = Y_RF; dec_rf_addr = RF_SUM; dec_from_zero = 1'b1; end
            OP_END_FIRST:   begin dec_sel = Y_RF; dec_rf_addr = RF_FIRST; end
            OP_END_SET9:    dec_sel = Y_SET9;
            OP_END_SET7:    dec_sel = Y_SET7;
            OP_SRCH_DELAY:  begin dec_sel = Y_DELAY; dec_from_zero = 1'b1; end
            OP_SRCH_BASE:   dec_sel = Y_RF;
            OP_SRCH_NOW:    begin dec_sel = Y_NOW; dec_subtract = 1'b1; end
            OP_SRCH_FLOOR:  begin dec_konst = AW'(21_012_480); dec_subtract = 1'b1; end
            OP_SRCH_STEP:   dec_sel = Y_STEP;
            OP_SRCH_NEAR:   dec_konst = AW'(640);
            OP_SRCH_TIME:   dec_sel = Y_NOW;
            OP_SRCH_LEAD:   dec_konst = AW'(40_960 + 640);
            OP_SRCH_GROUP:  begin dec_sel = Y_GROUP_FREQ; dec_from_zero = 1'b1; end
            OP_SRCH_SEED:   begin dec_konst = AW'(NCO_NOMINAL); dec_subtract = 1'b1; end
            OP_SRCH_HIGH, OP_FLT_HIGH_P, OP_FLT_HIGH_I, OP_FLT_HIGH_N:
                            begin dec_konst = INTEG_LIMIT; dec_subtract = 1'b1; end
            OP_SRCH_LOW, OP_FLT_LOW_P, OP_FLT_LOW_I, OP_FLT_LOW_N:
                            dec_konst = INTEG_LIMIT;
            OP_TGT_DELAY:   begin dec_sel = Y_DELAY; dec_from_zero = 1'b1; end
            OP_TGT_HEAD:    dec_sel = Y_HEAD;
            OP_TGT_STORE:   begin dec_rf_addr = RF_TARGET; dec_rf_write = 1'b1; end
            OP_FLT_OUT:     begin dec_sel = Y_OUT; dec_from_zero = 1'b1; end
            OP_FLT_ERROR:   begin dec_sel = Y_RF; dec_rf_addr = RF_TARGET; dec_subtract = 1'b1; end
            OP_FLT_STORE_E: begin dec_rf_addr = RF_ERROR; dec_rf_write = 1'b1; end
            OP_FLT_STORE_P: begin dec_rf_addr = RF_P; dec_rf_write = 1'b1; end
            OP_FLT_LOAD_I:  begin dec_sel = Y_RF; dec_rf_addr = RF_ERROR; dec_from_zero = 1'b1; end
            OP_FLT_INTEG:   dec_sel = Y_INTEG;
            OP_FLT_NOMINAL: begin dec_konst = AW'(NCO_NOMINAL); dec_from_zero = 1'b1; end
            OP_FLT_BASE:    dec_sel = Y_INTEG;
            OP_FLT_FREQ:    begin dec_sel = Y_RF; dec_rf_addr = RF_P; end
            OP_GRP_FREQ:    begin dec_sel = Y_GROUP_FREQ; dec_from_zero = 1'b1; end
            OP_GRP_DIFF:    begin dec_sel = Y_FREQ; dec_subtract = 1'b1; end
            OP_GRP_AVERAGE: begin dec_sel = Y_RF; dec_rf_addr = RF_GROUP; dec_subtract = 1'b1; end
            OP_GRP_ADD:     begin dec_sel = Y_RF; dec_rf_addr = RF_GROUP; end
            OP_GRP_HIGH:    begin dec_konst = GROUP_LIMIT + 1'b1; dec_subtract = 1'b1; dec_rf_addr = RF_GROUP; dec_rf_write = 1'b1; end
            OP_GRP_LOW:     dec_konst = GROUP_LIMIT;
            default:        ;
        endcase

        dec_next = op_t'(code + 1'b1);
        case (code)
            OP_CAP_FIRST:                                     dec_next = OP_CAP_SUM;
            OP_GRP_CLEAR:                                     dec_next = OP_GRP_HIGH;
            OP_END_SET7, OP_SRCH_SPAN, OP_TGT_STORE, OP_FLT_FREQ, OP_GRP_LOW:
                                                              dec_next = OP_IDLE;
            default:                                          ;
        endcase

        case (code)
            OP_CAP_SPAN7:                   dec_kind = DO_PICK;
            OP_CAP_CLEARED, OP_CAP_STORE:   dec_kind = DO_WINDOW;
            OP_END_LOAD:                    dec_kind = DO_END_LOAD;
            OP_END_SHIFT, OP_GRP_SHIFT:     dec_kind = DO_HALVE;
            OP_END_SET7:                    dec_kind = DO_END_SET7;
            OP_SRCH_FLOOR:                  dec_kind = DO_FLOOR;
            OP_SRCH_STEP:                   dec_kind = DO_STEP;
            OP_SRCH_NEAR:                   dec_kind = DO_NEAR;
            OP_SRCH_LEAD:                   dec_kind = DO_LEAD;
            OP_SRCH_SPAN:                   dec_kind = DO_SPAN;
            OP_FLT_ERROR:                   dec_kind = DO_ERROR;
            OP_FLT_SHIFT_P, OP_FLT_SHIFT_I: dec_kind = DO_DOUBLE;
            OP_FLT_LOAD_I:                  dec_kind = DO_LOAD_I;
            OP_FLT_NOMINAL:                 dec_kind = DO_NOMINAL;
            OP_FLT_FREQ:                    dec_kind = DO_FREQ;
            OP_GRP_AVERAGE:                 dec_kind = DO_GRP_LOAD;
            OP_GRP_HIGH:                    dec_kind = DO_GRP_HIGH;
            OP_GRP_LOW:                     dec_kind = DO_GRP_LOW;
            default:                        dec_kind = DO_NEXT;
        endcase

        case (code)
            OP_CAP_TIME, OP_CAP_NOW, OP_CAP_SUM, OP_END_LOAD, OP_SRCH_DELAY, OP_SRCH_FLOOR,
            OP_SRCH_GROUP, OP_TGT_DELAY, OP_FLT_OUT, OP_FLT_LOAD_I, OP_FLT_NOMINAL, OP_GRP_FREQ,
            OP_GRP_AVERAGE, OP_GRP_ADD:
                dec_acc = ACC_SUM;
            OP_CAP_BASE, OP_CAP_AGE, OP_CAP_SPAN9, OP_CAP_SPAN7, OP_CAP_FIRST, OP_END_FIRST,
            OP_END_SET9, OP_SRCH_BASE, OP_SRCH_NOW, OP_SRCH_TIME, OP_SRCH_SEED, OP_TGT_HEAD,
            OP_FLT_ERROR, OP_FLT_INTEG, OP_FLT_BASE, OP_GRP_DIFF:
                dec_acc = ACC_WRAP;
            OP_CAP_CLEAR, OP_GRP_CLEAR:
                dec_acc = ACC_ZERO;
            OP_SRCH_STEP:
                dec_acc = ACC_IF_NEGATIVE;
            OP_SRCH_HIGH, OP_FLT_HIGH_P, OP_FLT_HIGH_I, OP_FLT_HIGH_N:
                dec_acc = ACC_HIGH;
            OP_SRCH_LOW, OP_FLT_LOW_P, OP_FLT_LOW_I, OP_FLT_LOW_N:
                dec_acc = ACC_LOW;
            OP_END_SHIFT, OP_GRP_SHIFT:
                dec_acc = ACC_HALVE;
            OP_FLT_SHIFT_P, OP_FLT_SHIFT_I:
                dec_acc = ACC_DOUBLE;
            default:
                dec_acc = ACC_KEEP;
        endcase

        return '{pick: 16'd1 << dec_sel, konst: dec_konst, rf_addr: dec_rf_addr, rf_write: dec_rf_write,
             from_zero: dec_from_zero, subtract: dec_subtract, acc: dec_acc, kind: dec_kind,
             next: dec_next};
    endfunction

    step_t decode_table [64];

    for (genvar k = 0; k < 64; k++) begin : g_decode
        assign decode_table[k] = step_decode(op_t'(k));
    end

    // decoded step, stage 0
    step_t                  step;
    logic [15:0]            pick;
    logic [AW-1:0]          konst;
    logic [3:0]             rf_addr;
    logic                   rf_write;
    logic                   from_zero;
    logic                   subtract;
    acc_action_t            acc_action;
    step_kind_t             step_kind;
    op_t                    op_next;

    always_ff @(posedge clk_core) begin
        if (stage[STAGE_DECODE]) step <= decode_table[op];
    end

    assign {pick, konst, rf_addr, rf_write, from_zero, subtract, acc_action, step_kind, op_next} = step;

    // register file and operand sources, stage 1
    // The sources are gathered in two groups of one-hot AND-OR terms and
    // merged in the next stage. No step both writes and reads the register
    // file.
    logic [AW-1:0]          rf_data;
    logic [AW-1:0]          time_pick;
    logic [AW-1:0]          other_pick;
    logic [AW-1:0]          time_pick_in;
    logic [AW-1:0]          other_pick_in;
    logic [AW-1:0]          step_konst;

    always_ff @(posedge clk_core) step_konst <= AW'(640) << search_bit;

    function automatic logic [AW-1:0] times640(input logic [15:0] words, input logic high);
        return high ? AW'({{(AW - 25){words[15]}}, words, 9'd0}) : AW'({{(AW - 23){words[15]}}, words, 7'd0});
    endfunction

    always_comb begin
        time_pick_in = ({AW{pick[Y_TIME_IN]}} & AW'(cap_time_in))
                     | ({AW{pick[Y_OFFSET]}}  & AW'(cap_offset_tu))
                     | ({AW{pick[Y_NOW]}}     & AW'(cap_now))
                     | ({AW{pick[Y_DELAY]}}   & AW'(play_delay))
                     | ({AW{pick[Y_HEAD]}}    & AW'(head_time))
                     | ({AW{pick[Y_OUT]}}     & AW'(result.time_out));
        other_pick_in = ({AW{pick[Y_SPAN9]}}      & times640(cap_span, 1'b1))
                      | ({AW{pick[Y_SPAN7]}}      & times640(cap_span, 1'b0))
                      | ({AW{pick[Y_SET9]}}       & times640(16'(cfg.setpoint), 1'b1))
                      | ({AW{pick[Y_SET7]}}       & times640(16'(cfg.setpoint), 1'b0))
                      | ({AW{pick[Y_GROUP_FREQ]}} & AW'(group_freq_q))
                      | ({AW{pick[Y_FREQ]}}       & AW'(freq))
                      | ({AW{pick[Y_INTEG]}}      & AW'(integ))
                      | ({AW{pick[Y_STEP]}}       & step_konst)
                      | ({AW{pick[Y_CONST]}}      & konst);
    end

    // The master's F and its tracking flag are taken in the same cycle,
    // because the flag may change between the decision and the read.
    always_ff @(posedge clk_core) begin
        if (stage[STAGE_READ]) begin
            if (pick[Y_GROUP_FREQ]) group_pick_tracked <= group_tracked_q;
            if (rf_write) rf[rf_addr] <= acc;
            rf_data    <= rf[rf_addr];
            time_pick  <= time_pick_in;
            other_pick <= other_pick_in;
        end
    end

    // operand, stage 2
    logic [AW-1:0]          operand;
    logic [AW-1:0]          augend;
    logic                   carry_in;

    always_ff @(posedge clk_core) begin
        if (stage[STAGE_OPERAND]) begin
            operand  <= ((pick[Y_RF] ? rf_data : '0) | time_pick | other_pick) ^ {AW{subtract}};
            augend   <= from_zero ? '0 : acc;
            carry_in <= subtract;
        end
    end

    // sum, stage 3
    logic [AW-1:0]          sum;

    always_ff @(posedge clk_core) begin
        if (stage[STAGE_ADD]) sum <= augend + operand + AW'(carry_in);
    end

    // jobs
    logic                   capture_job;
    logic                   search_job;
    logic                   target_job;
    logic                   filter_job;
    logic                   center_take;
    logic                   center_busy;
    logic [15:0]            center_count;
    logic [3:0]             center_log2;
    logic [15:0]            center_mask;
    logic                   center_live;
    logic                   center_cleared;
    logic                   center_at_zero;
    logic                   center_at_mask;
    logic                   center_one;
    logic                   center_first;
    logic                   center_last;
    logic                   center_run;
    logic                   center_done;
    logic [TIME_BITS-1:0]   center_d;
    logic                   search_go;
    logic                   search_done;
    logic                   search_ok;
    logic                   search_near_ok;
    logic [SEQ_BITS-1:0]    found_seq;
    logic [SEQ_BITS-1:0]    found_seq_next;
    logic [SEQ_BITS-1:0]    found_span;
    logic                   found_in_buffer;
    logic [TIME_BITS-1:0]   found_time;
    logic signed [31:0]     seed_integ;
    logic                   filter_go;
    logic                   filter_running;
    logic                   filter_busy;
    logic                   filter_done;
    logic                   use_acq;
    logic                   acq_more;
    logic [4:0]             filter_kp;
    logic [4:0]             filter_ki;
    logic                   filter_tracking;
    logic signed [31:0]     error;
    logic signed [31:0]     integ_new;
    logic [31:0]            freq_new;
    logic                   group_apart;
    logic                   group_high;
    logic [4:0]             acc_runs;
    logic                   acc_small;
    logic                   shift_more;
    logic                   agg_live;

    assign filter_busy = filter_job || filter_running;
    assign center_live = center_run && agg_live;

    // Registered checks, each settled before the step that reads it. The
    // window count is cleared at any time, so for a cycle after a clear its
    // checks come from the mask instead.
    assign center_first = center_at_zero || center_cleared;
    assign center_last  = center_cleared ? center_one : center_at_mask;

    function automatic logic uniform(input logic [4:0] bits);
        return bits == '0 || bits == '1;
    endfunction

    always_ff @(posedge clk_core) begin
        // the window is taken once, as centering starts, so that the records
        // summed and the divisor agree when the host changes it meanwhile
        if (!center_live) begin
            center_log2 <= cfg.center_log2;
            center_mask <= (16'd1 << cfg.center_log2) - 16'd1;
            center_one  <= cfg.center_log2 == '0;
        end
        center_cleared  <= !center_live;
        center_at_zero  <= center_count == '0;
        center_at_mask  <= center_count == center_mask;
        found_seq_next  <= cap_seq + (search_bits ^ 16'h8000) + 1'b1;
        found_span      <= cap_span + (search_bits ^ 16'h7FFF);
        found_in_buffer <= found_span[15:11] == '0 && found_span[10:5] != '0
                           && !(found_span[10:5] == '1 && found_span[4:0] != '0);
        shift_more      <= shift_left != '0;
        acc_runs        <= {uniform({{2{acc[39]}}, acc[39:37]}), uniform(acc[37:33]), uniform(acc[33:29]),
                            uniform(acc[29:25]), uniform(acc[25:21])};
        acc_small       <= acc_runs == '1;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            op             <= OP_IDLE;
            stage          <= 5'(1 << STAGE_DECODE);
            shift_left     <= '0;
            search_bit     <= '0;
            capture_job    <= 1'b0;
            search_job     <= 1'b0;
            target_job     <= 1'b0;
            filter_job     <= 1'b0;
            filter_running <= 1'b0;
            center_take    <= 1'b0;
            center_busy    <= 1'b0;
            center_count   <= '0;
            center_done    <= 1'b0;
            search_done    <= 1'b0;
            search_ok      <= 1'b0;
            search_near_ok <= 1'b0;
            filter_done    <= 1'b0;
            filter_tracking <= 1'b0;
            group_apart    <= 1'b0;
            group_high     <= 1'b0;
        end else begin
            center_done <= 1'b0;
            search_done <= 1'b0;
            filter_done <= 1'b0;

            if (cap_valid) capture_job <= 1'b1;
            if (search_go) search_job  <= 1'b1;
            if (req_send)  target_job  <= 1'b1;
            if (filter_go) begin
                filter_job      <= 1'b1;
                filter_tracking <= !use_acq;
            end

            if (!center_live) begin
                center_count <= '0;
                center_busy  <= 1'b0;
            end

            if (stage[STAGE_USE]) begin
                stage <= 5'(1 << STAGE_DECODE);

                case (step_kind)
                    // transit = t - (T - 20r + 640(w - n)), averaged as offsets from the first
                    DO_PICK: op <= !center_take ? OP_IDLE : center_first ? OP_CAP_CLEAR : OP_CAP_FIRST;
                    DO_WINDOW: begin
                        if (center_live) begin
                            center_count <= center_count + 1'b1;
                            if (center_last) begin
                                center_busy  <= 1'b1;
                                center_count <= '0;
                            end
                        end
                        op <= (center_last && center_live) ? OP_END_LOAD : OP_IDLE;
                    end

                    // D = first + sum / 2^k + 640 x setpoint
                    DO_END_LOAD: begin
                        shift_left <= 5'(center_log2);
                        op         <= op_next;
                    end
                    DO_HALVE: begin
                        if (shift_more) begin
                            shift_left <= shift_left - 1'b1;
                            stage      <= 5'(1 << STAGE_OPERAND);
                        end else begin
                            op <= op_next;
                        end
                    end
                    DO_END_SET7: begin
                        center_done <= center_live;
                        center_busy <= 1'b0;
                        op          <= op_next;
                    end

                    // smallest m with due(n + m) - now - 64 words >= 0, by adding
                    // 640 x 2^k for k = 15 down to 0 from m = -32,768
                    DO_FLOOR: begin
                        search_bit <= 4'd15;
                        if (!sum[AW-1]) begin
                            search_ok   <= 1'b0;
                            search_done <= 1'b1;
                            op          <= OP_IDLE;
                        end else begin
                            op <= op_next;
                        end
                    end
                    DO_STEP: begin
                        search_bit <= search_bit - 1'b1;
                        if (search_bit == 0) op <= op_next;
                    end
                    DO_NEAR: begin
                        search_near_ok <= !sum[AW-1];
                        op             <= op_next;
                    end
                    DO_SPAN: begin
                        search_ok   <= search_near_ok && found_in_buffer;
                        search_done <= 1'b1;
                        op          <= op_next;
                    end

                    // integ <= integ + (e << KI), F <= nominal + integ + (e << KP),
                    // each shifted term and integ saturated at 400 ppm
                    DO_ERROR: begin
                        shift_left <= filter_kp;
                        op         <= op_next;
                    end
                    DO_DOUBLE: begin
                        if (shift_more && acc_small) begin
                            shift_left <= shift_left - 1'b1;
                            stage      <= 5'(1 << STAGE_OPERAND);
                        end else begin
                            op <= op_next;
                        end
                    end
                    DO_LOAD_I: begin
                        shift_left <= filter_ki;
                        op         <= op_next;
                    end
                    DO_FREQ: begin
                        filter_done    <= 1'b1;
                        filter_running <= 1'b0;
                        op             <= filter_tracking ? OP_GRP_FREQ : OP_GRP_CLEAR;
                    end

                    // group average A <= A + ((F_master - F) >> 7), cleared by
                    // acquisition updates. An F from the master's acquisition
                    // carries its noise, so that update leaves A and the
                    // compare as they are.
                    DO_GRP_LOAD: begin
                        shift_left <= 5'(GROUP_AVERAGE_LOG2);
                        op         <= group_pick_tracked ? op_next : OP_IDLE;
                    end
                    DO_GRP_HIGH: begin
                        group_high <= !sum[AW-1];
                        op         <= op_next;
                    end
                    DO_GRP_LOW: begin
                        group_apart <= group_high || sum[AW-1];
                        op          <= op_next;
                    end

                    default: op <= op_next;
                endcase
            end else if (op == OP_IDLE) begin
                // A filter goes ahead of a target, which would overwrite the
                // target it reads.
                if (capture_job) begin
                    capture_job <= 1'b0;
                    center_take <= center_live && !center_busy;
                    op          <= OP_CAP_TIME;
                end else if (search_job) begin
                    search_job <= 1'b0;
                    op         <= OP_SRCH_DELAY;
                end else if (filter_job) begin
                    filter_job     <= 1'b0;
                    filter_running <= 1'b1;
                    op             <= OP_FLT_OUT;
                end else if (target_job) begin
                    target_job <= 1'b0;
                    op         <= OP_TGT_DELAY;
                end
            end else begin
                stage <= stage << 1;
            end
        end
    end

    // accumulator and step results
    // These are written by a step before any step or the loop reads them,
    // so they need no reset.
    always_ff @(posedge clk_core) begin
        if (filter_go) begin
            filter_kp <= use_acq ? loop_cfg.acq_kp : loop_cfg.trk_kp;
            filter_ki <= use_acq ? loop_cfg.acq_ki : loop_cfg.trk_ki;
        end

        if (stage[STAGE_USE]) begin
            case (acc_action)
                ACC_SUM:         acc <= sum;
                ACC_WRAP:        acc <= wrap(sum);
                ACC_ZERO:        acc <= '0;
                ACC_IF_NEGATIVE: if (sum[AW-1]) acc <= sum;
                ACC_HIGH:        if (!sum[AW-1]) acc <= INTEG_LIMIT;
                ACC_LOW:         if (sum[AW-1]) acc <= -INTEG_LIMIT;
                ACC_HALVE:       if (shift_more) acc <= {acc[AW-1], acc[AW-1:1]};
                ACC_DOUBLE:      if (shift_more && acc_small) acc <= acc << 1;
                default:         ;
            endcase

            case (step_kind)
                DO_END_SET7: center_d    <= sum[31:0];
                DO_FLOOR:    search_bits <= '0;
                DO_STEP:     search_bits <= {search_bits[14:0], sum[AW-1]};
                DO_NEAR:     found_seq   <= found_seq_next;
                DO_LEAD:     found_time  <= sum[31:0];
                DO_SPAN:     seed_integ  <= acc[31:0];
                DO_ERROR:    error       <= sum[31:0];
                DO_NOMINAL:  integ_new   <= acc[31:0];
                DO_FREQ:     freq_new    <= sum[31:0];
                default:     ;
            endcase
        end
    end

    // record queue, 32 entries of (n, r, T)
    // A stamped word is a multiple of 32 and a stamp time is a whole tick,
    // so neither keeps its low five bits in the queue.
    localparam int QUEUE_W = SEQ_BITS - 5 + 5 + TIME_BITS - 5;

    logic [QUEUE_W-1:0]     queue [32];
    logic [4:0]             queue_head;
    logic [4:0]             queue_tail;
    logic [5:0]             queue_count;
    logic                   queue_push;
    logic [QUEUE_W-1:0]     queue_in;
    logic                   queue_pop;
    logic                   queue_flush;

    logic queue_write;

    assign queue_write = queue_push && (queue_count != 6'd32 || queue_flush);

    // The entry is the captured record of this cycle, and both pushes take it
    always_ff @(posedge clk_core) queue_in <= {cap_seq[SEQ_BITS-1:5], cap_offset, cap_time_in[TIME_BITS-1:5]};

    always_ff @(posedge clk_core) begin
        if (queue_write) queue[queue_tail] <= queue_in;
    end

    // The head is read through a register, so it lags a move of the head or
    // a write into an empty queue by a cycle. No request goes out in that
    // cycle.
    logic [QUEUE_W-1:0]     queue_out;
    logic                   head_moved;

    always_ff @(posedge clk_core) queue_out <= queue[queue_head];

    assign head_seq[4:0]  = '0;
    assign head_time[4:0] = '0;
    assign {head_seq[SEQ_BITS-1:5], head_offset, head_time[TIME_BITS-1:5]} = queue_out;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            head_moved  <= 1'b0;
        end else begin
            head_moved <= queue_pop || queue_write || queue_flush;
            if (queue_flush) begin
                queue_head  <= queue_tail;
                queue_count <= 6'(queue_write);
            end else begin
                if (queue_pop) queue_head <= queue_head + 1'b1;
                queue_count <= queue_count + 6'(queue_write) - 6'(queue_pop);
            end
            if (queue_write) queue_tail <= queue_tail + 1'b1;
        end
    end

    // measurement requests, one open at a time
    logic                   running;
    logic                   req_open;
    logic                   req_discard;
    logic [16:0]            req_age;
    logic                   req_expired;
    logic                   meas_good;

    assign running  = state == ST_STARTED || state == ST_ACQ || state == ST_TRACK;
    assign req_send = running && !req_open && queue_count != 0 && req_ready && !queue_flush && !head_moved;
    assign req_expired = req_age[16];
    assign req_data = '{seq: head_seq, offset: head_offset};

    // results are checked against the queue head a cycle after they arrive
    logic result_seen;
    logic result_match;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            result_seen  <= 1'b0;
            result_match <= 1'b0;
        end else begin
            result_seen  <= result_valid;
            result_match <= !result.late && result.seq == head_seq;
        end
    end

    assign meas_good = result_seen && req_open && !req_discard && running && result_match;

    // An answered or expired request takes its record off the queue, good or
    // not. The queue is never empty while a request is open and not
    // discarded, because a flush discards the open request.
    assign queue_pop = req_open && !req_discard && !queue_flush && (result_seen || req_expired);

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            req_open    <= 1'b0;
            req_discard <= 1'b0;
            req_age     <= '0;
        end else begin
            if (req_send) begin
                req_open    <= 1'b1;
                req_discard <= 1'b0;
                req_age     <= '0;
            end else if (!ctx_up || result_seen || req_expired) begin
                req_open <= 1'b0;
            end else if (req_open) begin
                req_age <= req_age + 1'b1;
            end
            if (queue_flush && req_open) req_discard <= 1'b1;
        end
    end

    // line_tx commands
    // A newer command replaces one not yet sent, except that a frequency
    // update only changes the word of a pending start or idle.
    // The loop asks for a command in the cycle in which it schedules a new F,
    // and F is loaded a cycle later, so a command is taken two cycles after
    // it is asked for and carries the F of that cycle. Start fields are only
    // loaded with a start, because line_tx reads them with nothing else.
    logic                 cmd_pending;
    logic                 cmd_new;
    tx_cmd_t              cmd_kind;
    logic                 cmd_take;
    tx_cmd_t              cmd_take_kind;
    tx_cmd_t              ctl_cmd;
    logic [31:0]          ctl_freq;
    logic [SEQ_BITS-1:0]  ctl_start_seq;
    logic [TIME_BITS-1:0] ctl_start_time;

    assign ctl_send = cmd_pending;
    assign ctl_hold = '{cmd: ctl_cmd, freq: ctl_freq, start_seq: ctl_start_seq, start_time: ctl_start_time};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            cmd_pending    <= 1'b0;
            cmd_take       <= 1'b0;
            cmd_take_kind  <= TX_IDLE;
            ctl_start_seq  <= '0;
            ctl_start_time <= '0;
        end else begin
            cmd_take      <= cmd_new;
            cmd_take_kind <= cmd_kind;
            if (ctl_send && ctl_ready) cmd_pending <= 1'b0;
            if (cmd_take) begin
                cmd_pending <= 1'b1;
                if (cmd_take_kind == TX_START) begin
                    ctl_start_seq  <= found_seq;
                    ctl_start_time <= found_time;
                end
            end
        end
    end

    // The first command after a reset writes the word and the command before
    // cmd_pending lets the handshake take them, so neither needs a reset.
    // The start fields keep theirs, because idle and frequency commands carry
    // them across unwritten.
    always_ff @(posedge clk_core) begin
        if (cmd_take) begin
            ctl_freq <= freq;
            if (!(cmd_take_kind == TX_FREQ && cmd_pending && !(ctl_send && ctl_ready)))
                ctl_cmd <= cmd_take_kind;
        end
    end

    // loop state
    // The aggregate state, the group inputs and the checks on fill, group D,
    // record timeout and acquisition count are registered ahead of the state
    // machine. The group D check is ignored for two cycles after D is
    // written, while it still compares against the old D.
    logic [13:0]            record_wait;
    logic                   record_lost;
    logic [7:0]             acq_done;
    logic                   restore;
    logic                   is_member;
    logic                   fill_bad;
    logic                   group_differs;
    logic                   group_moved;
    logic                   delay_written;
    logic                   delay_written_last;
    logic [3:0]             group_bytes_differ;
    logic [TIME_BITS-1:0]   group_d_q;
    logic                   group_d_valid_q;

    typedef enum logic [1:0] {LOAD_NONE, LOAD_NOMINAL, LOAD_SEED, LOAD_FILTER} freq_load_t;
    freq_load_t             freq_load;

    assign is_member   = !is_master;
    assign group_moved = group_differs && !delay_written && !delay_written_last;
    assign center_run  = state == ST_CENTER && is_master && !cfg.d_from_reg;

    always_ff @(posedge clk_core) begin
        group_d_q    <= group_d;
        group_freq_q <= group_freq;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            agg_live           <= 1'b0;
            group_d_valid_q    <= 1'b0;
            group_tracked_q    <= 1'b0;
            fill_bad           <= 1'b0;
            group_bytes_differ <= '0;
            group_differs      <= 1'b0;
            delay_written_last <= 1'b0;
            record_lost        <= 1'b0;
            use_acq            <= 1'b0;
            acq_more           <= 1'b0;
        end else begin
            agg_live           <= agg_up;
            group_d_valid_q    <= group_d_valid;
            group_tracked_q    <= group_tracked;
            fill_bad           <= fill[15:5] == '0 || fill[15:11] != '0 || (fill[10:5] == '1 && fill[4:0] != '0);
            for (int i = 0; i < 4; i++)
                group_bytes_differ[i] <= group_d_q[8*i +: 8] != play_delay[8*i +: 8];
            group_differs      <= is_member && group_d_valid_q && group_bytes_differ != '0;
            delay_written_last <= delay_written;
            record_lost        <= client_idle || (!rec_valid && record_wait >= 14'(RECORD_TIMEOUT - 1));
            use_acq            <= !restore && acq_done < loop_cfg.acq_updates;
            acq_more           <= acq_done + 8'd1 < loop_cfg.acq_updates;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state          <= ST_DISABLED;
            play_delay     <= '0;
            d_valid        <= 1'b0;
            integ          <= '0;
            freq           <= NCO_NOMINAL;
            freq_tracked   <= 1'b0;
            freq_load      <= LOAD_NONE;
            restore        <= 1'b0;
            acq_done       <= '0;
            record_wait    <= '0;
            holdover_event <= 1'b0;
            recenter_event <= 1'b0;
            group_alarm    <= 1'b0;
            status         <= '0;
            delay_written  <= 1'b0;
            cmd_new        <= 1'b0;
            cmd_kind       <= TX_IDLE;
            search_go      <= 1'b0;
            filter_go      <= 1'b0;
            queue_push     <= 1'b0;
            queue_flush    <= 1'b0;
        end else begin
            holdover_event <= 1'b0;
            recenter_event <= 1'b0;
            delay_written  <= 1'b0;
            freq_load      <= LOAD_NONE;
            cmd_new        <= 1'b0;
            search_go      <= 1'b0;

            // F and integ, a cycle after the state machine asks for them
            case (freq_load)
                LOAD_NOMINAL: begin freq <= NCO_NOMINAL; integ <= '0; freq_tracked <= 1'b0; end
                LOAD_SEED:    begin freq <= group_freq_q; integ <= seed_integ; freq_tracked <= 1'b0; end
                LOAD_FILTER:  begin
                    freq             <= freq_new;
                    integ            <= integ_new;
                    freq_tracked     <= filter_tracking;
                    status.phase_err <= error;
                end
                default:      ;
            endcase
            filter_go      <= 1'b0;
            queue_push     <= 1'b0;
            queue_flush    <= 1'b0;

            if (rec_valid)
                record_wait <= '0;
            else if (record_wait != 14'(RECORD_TIMEOUT))
                record_wait <= record_wait + 1'b1;

            // records for the queue once started
            if (running && cap_valid) queue_push <= 1'b1;

            // a restored clk_ctx gets the idle command again
            if (ctx_ready && !ctx_ready_last
                    && (state == ST_DISABLED || state == ST_CENTER || state == ST_HOLD || state == ST_WAIT)) begin
                cmd_new  <= 1'b1;
                cmd_kind <= TX_IDLE;
            end

            if (!cfg.enable) begin
                if (state != ST_DISABLED) begin
                    state       <= ST_DISABLED;
                    d_valid     <= 1'b0;
                    freq_load   <= LOAD_NOMINAL;
                    queue_flush <= 1'b1;
                    cmd_new     <= 1'b1;
                    cmd_kind    <= TX_IDLE;
                end
            end else begin
                case (state)
                    ST_DISABLED: begin
                        state   <= ST_CENTER;
                        restore <= 1'b0;
                    end

                    ST_CENTER: begin
                        if (cfg.d_from_reg) begin
                            play_delay    <= cfg.d_value;
                            delay_written <= 1'b1;
                            d_valid       <= 1'b1;
                            state         <= ST_WAIT;
                        end else if (is_member) begin
                            if (group_d_valid_q) begin
                                play_delay    <= group_d_q;
                                delay_written <= 1'b1;
                                d_valid       <= 1'b1;
                                state         <= ST_WAIT;
                            end
                        end else if (center_done) begin
                            play_delay    <= center_d;
                            delay_written <= 1'b1;
                            d_valid       <= 1'b1;
                            state         <= ST_WAIT;
                        end
                    end

                    ST_WAIT, ST_HOLD: begin
                        if (group_moved) begin
                            play_delay    <= group_d_q;
                            delay_written <= 1'b1;
                            restore       <= 1'b0;
                        end else if (cap_valid && agg_live && ctx_ready) begin
                            search_go <= 1'b1;
                            state     <= ST_SEARCH;
                        end
                    end

                    ST_SEARCH: begin
                        if (!agg_live) begin
                            state          <= ST_HOLD;
                            holdover_event <= 1'b1;
                        end else if (!ctx_up) begin
                            state <= ST_WAIT;
                        end else if (search_done) begin
                            if (search_ok) begin
                                state       <= ST_STARTED;
                                acq_done    <= '0;
                                queue_flush <= 1'b1;
                                cmd_new     <= 1'b1;
                                cmd_kind    <= TX_START;
                                if (is_member && !restore) freq_load <= LOAD_SEED;
                            end else begin
                                state          <= ST_CENTER;
                                recenter_event <= 1'b1;
                                restore        <= 1'b0;
                                if (!is_member && !cfg.d_from_reg) d_valid <= 1'b0;
                            end
                        end
                    end

                    default: begin
                        // started, acquisition and tracking
                        if (!agg_live || record_lost) begin
                            state          <= ST_HOLD;
                            holdover_event <= 1'b1;
                            restore        <= 1'b1;
                            queue_flush    <= 1'b1;
                            cmd_new        <= 1'b1;
                            cmd_kind       <= TX_IDLE;
                        end else if (!ctx_up) begin
                            state       <= ST_WAIT;
                            restore     <= restore || state != ST_STARTED;
                            queue_flush <= 1'b1;
                        end else if (group_moved) begin
                            play_delay    <= group_d_q;
                            delay_written <= 1'b1;
                            state         <= ST_WAIT;
                            restore       <= 1'b0;
                            queue_flush   <= 1'b1;
                            cmd_new       <= 1'b1;
                            cmd_kind      <= TX_IDLE;
                        end else if (state != ST_STARTED && fill_bad) begin
                            state          <= ST_CENTER;
                            recenter_event <= 1'b1;
                            restore        <= 1'b0;
                            queue_flush    <= 1'b1;
                            if (!is_member && !cfg.d_from_reg) d_valid <= 1'b0;
                            cmd_new        <= 1'b1;
                            cmd_kind       <= TX_IDLE;
                        end else if (meas_good && !filter_busy) begin
                            filter_go <= 1'b1;
                        end else if (filter_done) begin
                            freq_load  <= LOAD_FILTER;
                            cmd_new    <= 1'b1;
                            cmd_kind   <= TX_FREQ;
                            acq_done   <= use_acq ? acq_done + 8'd1 : 8'hFF;
                            restore    <= 1'b0;
                            state      <= (use_acq && acq_more) ? ST_ACQ : ST_TRACK;
                        end
                    end
                endcase
            end

            // the start record is measured like the others
            if (state == ST_SEARCH && search_done && search_ok && cfg.enable && agg_live && ctx_up)
                queue_push <= 1'b1;

            group_alarm <= is_member && cfg.group != 2'd0 && state == ST_TRACK && group_apart;

            status.los     <= 1'b0;
            status.aligned <= 1'b0;
            status.card_loop    <= 1'b0;
            status.network_loop <= 1'b0;
            status.loop_fill    <= '0;
            status.fill    <= fill;
            status.freq    <= freq;
            status.d       <= play_delay;
            case (state)
                ST_DISABLED:                    status.mode <= LOOP_DISABLED;
                ST_CENTER:                      status.mode <= LOOP_CENTERING;
                ST_WAIT, ST_SEARCH, ST_STARTED: status.mode <= LOOP_START;
                ST_ACQ:                         status.mode <= LOOP_ACQUISITION;
                ST_TRACK:                       status.mode <= LOOP_TRACKING;
                default:                        status.mode <= LOOP_HOLDOVER;
            endcase
        end
    end

    assign d_out    = play_delay;
    assign freq_out = freq;

endmodule
