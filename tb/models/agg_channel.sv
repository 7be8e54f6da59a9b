`timescale 1ns/1fs
// Aggregate loopback channel.
// Each edge of the forwarded clock is passed on after the common delay, and
// each lane's bit, sampled half a bit after the edge, after the common delay
// plus the lane's own skew. The common delay follows its target at a limited
// slew, so every edge keeps its order and no bit is lost or repeated.
module agg_channel (
    input  logic       atx_clk,
    input  logic [4:0] atx_data,
    output logic       arx_clk,
    output logic [4:0] arx_data
);
    import tb_pkg::*;
    import frame_model::frame_receiver;
    import frame_model::decoded_frame;

    localparam realtime SAMPLE_DELAY = SAMPLE_NS / 2.0;
    localparam realtime MIN_DELAY    = SAMPLE_DELAY + 0.01;

    // common delay, in ns
    realtime delay_now;
    realtime delay_target;
    realtime delay_updated;
    real     slew;

    realtime skew[LANES];
    bit      cut_active = 1'b0;

    // Sampling phase. A positive +agg_clock_phase_ps delays the forwarded
    // clock against every lane, a negative one delays the lanes instead.
    realtime clock_offset;
    realtime lane_offset;

    // bit errors
    real          error_rate;
    longint       error_countdown[LANES];
    bit           error_pending[LANES];
    int unsigned  errors_injected[LANES];

    // Block errors. Every +agg_error_every_blocks blocks of each lane in
    // +agg_error_lanes (lane digits, "13" for lanes 1 and 3), one payload
    // bit of the next block of a kind in +agg_error_kinds is inverted. The
    // bit index (63 to 0, as in the specification) steps through
    // +agg_error_bits.
    localparam int KIND_OVERHEAD = 0;
    localparam int KIND_DATA     = 1;
    localparam int KIND_STUFF    = 2;
    localparam int KIND_IDLE     = 3;

    bit [LANES-1:0] hit_lanes = '0;
    int             hit_every = 0;
    bit [3:0]       hit_kinds = 4'b1101;
    int             hit_bits[$];
    int             hit_count = 0;
    bit             hits_on = 1'b0;
    bit             hits_dry;
    int             hit_countdown[LANES];
    bit             hit_armed[LANES];
    int             hit_position[LANES];
    int unsigned    hits_by_kind[4];

    // Data block hits, logged by lane, frame number, block and payload bit.
    // Each waits until the model decodes its frame, which gives the client
    // and the word as sent, for the output check.
    int             data_hit_lane[$];
    bit [15:0]      data_hit_fn[$];
    int             data_hit_block[$];
    int             data_hit_bit[$];
    int             data_hits_waiting[$];
    int             data_hits_lost = 0;
    int             resolved_client[$];
    bit [63:0]      resolved_word[$];
    int             resolved_bit[$];

    // Random errors. While a rate is set, every bit of a field named in the
    // mask is inverted with that probability. The field is taken from the
    // receiver model's place in the lane as the bit goes in, and the sent
    // header for a slot's kind, since the received one may be the hit.
    localparam int FIELD_DATA_HEADER     = 0;
    localparam int FIELD_STUFF_HEADER    = 1;
    localparam int FIELD_IDLE_HEADER     = 2;
    localparam int FIELD_OVERHEAD_HEADER = 3;
    localparam int FIELD_MARKER          = 4;
    localparam int FIELD_LANE_NUMBER     = 5;
    localparam int FIELD_FRAME_NUMBER    = 6;
    localparam int FIELD_BIP             = 7;
    localparam int FIELD_SHARED          = 8;
    localparam int FIELD_DATA_PAYLOAD    = 9;
    localparam int FIELD_STUFF_PAYLOAD   = 10;
    localparam int FIELD_IDLE_PAYLOAD    = 11;
    localparam int FIELD_UNFRAMED        = 12;
    localparam int FIELDS                = 13;

    real             random_rate = 0.0;
    bit [FIELDS-1:0] random_fields = '0;
    bit              random_spoiled_data = 1'b0;
    bit              random_dry;
    longint          random_countdown[LANES];
    bit              sent_first[LANES];
    bit              spoiled_frame[int];
    int unsigned     field_hits[FIELDS];

    // Record of every random hit: time, lane, frame number, block k of the
    // frame, bit of the block (0 is header bit 1, the first sent, 2 is
    // payload bit 63) and field. Once the model decodes the frame, the hit
    // gets the frame's outcome, the owning client of a slot (-1 for none),
    // the received header and the client word as sent. States: waiting,
    // resolved, lost (its frame was never decoded) and unframed.
    localparam int RANDOM_WAITING  = 0;
    localparam int RANDOM_RESOLVED = 1;
    localparam int RANDOM_LOST     = 2;
    localparam int RANDOM_UNFRAMED = 3;

    realtime   random_hit_time[$];
    int        random_hit_lane[$];
    bit [15:0] random_hit_fn[$];
    int        random_hit_block[$];
    int        random_hit_bit[$];
    int        random_hit_field[$];
    int        random_hit_state[$];
    bit        random_hit_frame_good[$];
    int        random_hit_client[$];
    bit [1:0]  random_hit_header[$];
    bit [63:0] random_hit_word[$];
    realtime   random_hit_decoded[$];
    int        random_waiting[$];

    // lanes whose bits are replaced by random ones
    bit [LANES-1:0] garble_lanes = '0;
    realtime        garble_ended = -1.0e9;

    // lanes held low at the output, which no receiver model needs
    bit [LANES-1:0] stuck_lanes = '0;

    // Receiver model on what the channel sends, so that the BIP-8, CRC and
    // block lock outcome of every injected error follows from the
    // specification's rules. Runs only when injection or +agg_model asks.
    bit            model_on = 1'b0;
    frame_receiver model;
    longint        model_frames = 0;
    longint        model_crc_frames = 0;
    longint        model_failed_frames = 0;
    longint        model_bip[LANES];
    longint        model_lock_losses[LANES];
    longint        model_good_records[frame_model::CLIENTS];

    // Event log for the performance monitor checks: time at the channel
    // input, kind (0 CRC failed frame, 1 frame failed on its overhead blocks
    // only, 2 lane BIP-8 mismatch, 3 lane block lock loss), lane, and whether
    // it came from a garbled stretch, whose counts in flight the
    // specification leaves open
    localparam int EVENT_CRC       = 0;
    localparam int EVENT_FAILED    = 1;
    localparam int EVENT_BIP       = 2;
    localparam int EVENT_LOCK_LOSS = 3;

    realtime event_time[$];
    int      event_kind[$];
    int      event_lane[$];
    bit      event_transient[$];

    // Each signal's edges wait in their own object. Verilator copies a queue
    // reached through an array, so the queues are used through a plain handle.
    class timed_bits;
        realtime due[$];
        bit      value[$];
    endclass

    timed_bits clock_queue = new();
    timed_bits lane_queue[LANES];
    event      pushed;

    function automatic realtime current_delay(realtime when);
        realtime step;
        step = slew * (when - delay_updated);
        if (delay_now < delay_target) begin
            delay_now += step;
            if (delay_now > delay_target) delay_now = delay_target;
        end else begin
            delay_now -= step;
            if (delay_now < delay_target) delay_now = delay_target;
        end
        delay_updated = when;
        return delay_now;
    endfunction

    // testbench controls

    function automatic void set_delay_ps(realtime target_ps);
        void'(current_delay($realtime));
        delay_target = target_ps / 1000.0;
        if (delay_target < MIN_DELAY) delay_target = MIN_DELAY;
    endfunction

    function automatic void set_slew_ppm(real ppm);
        void'(current_delay($realtime));
        slew = ppm * 1.0e-6;
    endfunction

    function automatic realtime delay_ps();
        return current_delay($realtime) * 1000.0;
    endfunction

    // stops clock and data at the output while on
    function automatic void cut(bit on);
        if (on != cut_active) tb_note($sformatf("aggregate channel %s", on ? "cut" : "restored"));
        cut_active = on;
    endfunction

    // The lane's transit grows by one bit from the next bit on, so the bit
    // on the line is taken twice, as when the lane's skew drifts across the
    // sampling point. The receiver model, where it runs, does not see it.
    function automatic void slip_lane(int lane);
        tb_note($sformatf("aggregate channel lane %0d one bit late", lane));
        skew[lane] += SAMPLE_NS;
    endfunction

    // the next bit of the lane is inverted
    function automatic void inject_error(int lane);
        error_pending[lane] = 1'b1;
    endfunction

    // Lanes start their counts 7 blocks apart, so that the lanes' hits
    // fall into different frames.
    function automatic void set_hits(bit on);
        if (on && !hits_on) tb_note("aggregate channel block errors on");
        if (!on && hits_on) tb_note("aggregate channel block errors off");
        hits_on = on;
        for (int l = 0; l < LANES; l++) begin
            hit_countdown[l] = hit_every + 7 * l;
            hit_armed[l] = 1'b0;
            hit_position[l] = -1;
        end
    endfunction

    function automatic void set_hit_plan(bit [LANES-1:0] lanes, int every, bit [3:0] kinds);
        hit_lanes = lanes;
        hit_every = every;
        hit_kinds = kinds;
        if (!model_on) tb_error("aggregate channel: block errors need the receiver model (+agg_model)");
    endfunction

    function automatic void set_garble(int lane, bit on);
        if (on && !garble_lanes[lane]) tb_note($sformatf("aggregate channel lane %0d garbled", lane));
        if (!on && garble_lanes[lane]) tb_note($sformatf("aggregate channel lane %0d clean again", lane));
        garble_lanes[lane] = on;
        if (!on) garble_ended = $realtime;
    endfunction

    // a lane number outside 0 to 4 holds nothing, for a check to be seen failing
    function automatic void set_stuck(int lane, bit on);
        if (lane < 0 || lane >= LANES) return;
        if (on && !stuck_lanes[lane]) tb_note($sformatf("aggregate channel lane %0d held low", lane));
        if (!on && stuck_lanes[lane]) tb_note($sformatf("aggregate channel lane %0d released", lane));
        stuck_lanes[lane] = on;
    endfunction

    function automatic longint model_count(int kind, int lane = -1, bit transient = 1'b0);
        longint count = 0;
        foreach (event_kind[i])
            if (event_kind[i] == kind && (lane < 0 || event_lane[i] == lane) && event_transient[i] == transient)
                count++;
        return count;
    endfunction

    function automatic longint error_gap();
        real uniform;
        if (error_rate <= 0.0) return -1;
        uniform = (real'($urandom) + 1.0) / 4294967297.0;
        return longint'(-$ln(uniform) / error_rate);
    endfunction

    function automatic bit corrupt(int lane);
        bit flip;
        flip = error_pending[lane];
        error_pending[lane] = 1'b0;
        if (error_countdown[lane] == 0) begin
            flip = 1'b1;
            error_countdown[lane] = error_gap();
        end else if (error_countdown[lane] > 0) begin
            error_countdown[lane]--;
        end
        if (flip) errors_injected[lane]++;
        return flip;
    endfunction

    // Kind of the block whose header the model has just taken in
    function automatic int block_kind(int lane);
        int block;
        int slot;
        block = model.position[lane];
        if (block == 0) return KIND_OVERHEAD;
        if (model.window[lane][1:0] == frame_model::HDR_DATA) return KIND_DATA;
        slot = frame_model::LANES * block + lane - frame_model::OH_BLOCKS;
        return slot >= frame_model::CLIENT_SLOTS ? KIND_IDLE : KIND_STUFF;
    endfunction

    // Block-level hit on the lane's next bit, taken from the model's block
    // position. Hits wait until the lane has frame lock in the model.
    function automatic bit block_hit(int lane);
        int bit_index;
        int kind;
        int payload_bit;
        if (!hits_on || !hit_lanes[lane] || !model.frame_lock[lane] || model.skip_bit[lane]) return 1'b0;
        bit_index = model.bit_count[lane];
        if (bit_index == 0) begin
            hit_position[lane] = -1;
            hit_countdown[lane]--;
            if (hit_countdown[lane] <= 0) begin
                hit_armed[lane] = 1'b1;
                hit_countdown[lane] = hit_every;
            end
        end
        if (bit_index == 2 && hit_armed[lane]) begin
            kind = block_kind(lane);
            if (hit_kinds[kind]) begin
                payload_bit = hit_bits[hit_count % hit_bits.size()];
                hit_count++;
                hit_position[lane] = 2 + 63 - payload_bit;
                hit_armed[lane] = 1'b0;
                hits_by_kind[kind]++;
                if (kind == KIND_DATA) begin
                    data_hits_waiting.push_back(data_hit_lane.size());
                    data_hit_lane.push_back(lane);
                    data_hit_fn.push_back(model.lane_fn[lane]);
                    data_hit_block.push_back(frame_model::LANES * model.position[lane] + lane);
                    data_hit_bit.push_back(payload_bit);
                end
            end
        end
        return bit_index == hit_position[lane];
    endfunction

    function automatic string field_name(int field);
        case (field)
            FIELD_DATA_HEADER:     return "data_header";
            FIELD_STUFF_HEADER:    return "stuff_header";
            FIELD_IDLE_HEADER:     return "idle_header";
            FIELD_OVERHEAD_HEADER: return "overhead_header";
            FIELD_MARKER:          return "marker";
            FIELD_LANE_NUMBER:     return "lane_number";
            FIELD_FRAME_NUMBER:    return "frame_number";
            FIELD_BIP:             return "bip";
            FIELD_SHARED:          return "shared";
            FIELD_DATA_PAYLOAD:    return "data_payload";
            FIELD_STUFF_PAYLOAD:   return "stuff_payload";
            FIELD_IDLE_PAYLOAD:    return "idle_payload";
            default:               return "unframed";
        endcase
    endfunction

    function automatic bit overhead_field(int field);
        return field >= FIELD_OVERHEAD_HEADER && field <= FIELD_SHARED;
    endfunction

    function automatic longint random_gap(real rate);
        real uniform;
        uniform = (real'($urandom) + 1.0) / 4294967297.0;
        return longint'(-$ln(uniform) / rate);
    endfunction

    // Fields separated by "/", "all" for every bit of the lane, and
    // "data_header_spoiled" for data headers only in frames whose overhead
    // was already hit, so that both hits fall in one frame. A rate of 0
    // stops the hits.
    function automatic void set_random_errors(real rate, string fields);
        string token;
        random_fields = '0;
        random_spoiled_data = 1'b0;
        token = "";
        for (int i = 0; i <= fields.len(); i++) begin
            if (i == fields.len() || fields[i] == "/") begin
                if (token == "all") random_fields = '1;
                else if (token == "data_header_spoiled") random_spoiled_data = 1'b1;
                else if (token != "") begin
                    int found = -1;
                    for (int f = 0; f < FIELDS; f++) if (field_name(f) == token) found = f;
                    if (found < 0) tb_error({"aggregate channel: unknown field ", token});
                    else random_fields[found] = 1'b1;
                end
                token = "";
            end else begin
                token = {token, string'(fields[i])};
            end
        end
        if (rate > 0.0 && !model_on) tb_error("aggregate channel: random errors need the receiver model (+agg_model)");
        if (rate > 0.0 && random_rate <= 0.0)
            tb_note($sformatf("aggregate channel random errors on, %.2e on %s", rate, fields));
        if (rate <= 0.0 && random_rate > 0.0) tb_note("aggregate channel random errors off");
        random_rate = rate;
        for (int l = 0; l < LANES; l++) random_countdown[l] = rate > 0.0 ? random_gap(rate) : -1;
    endfunction

    // Field of the lane's next bit, from the model's state before it takes
    // the bit in
    function automatic int bit_field(int lane, bit sent);
        int index;
        int block;
        int slot;
        int payload_bit;
        bit data;
        if (!model.frame_lock[lane] || model.skip_bit[lane]) return FIELD_UNFRAMED;
        index = model.bit_count[lane];
        block = model.position[lane];
        if (index == 0) sent_first[lane] = sent;
        if (block == 0) begin
            if (index < 2) return FIELD_OVERHEAD_HEADER;
            payload_bit = 65 - index;
            if (payload_bit >= 56) return FIELD_MARKER;
            if (payload_bit >= 53) return FIELD_LANE_NUMBER;
            if (payload_bit >= 37) return FIELD_FRAME_NUMBER;
            if (payload_bit >= 29) return FIELD_BIP;
            return FIELD_SHARED;
        end
        slot = frame_model::LANES * block + lane - frame_model::OH_BLOCKS;
        if (slot >= frame_model::CLIENT_SLOTS) return index < 2 ? FIELD_IDLE_HEADER : FIELD_IDLE_PAYLOAD;
        // header bit 1 is 0 for data (01) and 1 for control (10)
        data = !sent_first[lane];
        if (index < 2) return data ? FIELD_DATA_HEADER : FIELD_STUFF_HEADER;
        return data ? FIELD_DATA_PAYLOAD : FIELD_STUFF_PAYLOAD;
    endfunction

    // The model moves to the next frame number when a frame's overhead
    // block has gone in, so a bit of block 0 belongs to the frame after.
    function automatic bit [15:0] bit_frame(int lane);
        return model.position[lane] == 0 ? model.lane_fn[lane] + 16'd1 : model.lane_fn[lane];
    endfunction

    function automatic bit random_hit(int lane, int field, realtime when);
        bit        eligible;
        bit [15:0] fn;
        int        index;
        if (random_rate <= 0.0) return 1'b0;
        eligible = random_fields[field];
        if (field == FIELD_DATA_HEADER && !eligible && random_spoiled_data)
            eligible = spoiled_frame.exists(int'(bit_frame(lane)));
        if (!eligible) return 1'b0;
        if (random_countdown[lane] > 0) begin
            random_countdown[lane]--;
            return 1'b0;
        end
        random_countdown[lane] = random_gap(random_rate);

        index = random_hit_time.size();
        fn = field == FIELD_UNFRAMED ? 16'd0 : bit_frame(lane);
        field_hits[field]++;
        if (overhead_field(field)) spoiled_frame[int'(fn)] = 1'b1;
        random_hit_time.push_back(when);
        random_hit_lane.push_back(lane);
        random_hit_fn.push_back(fn);
        random_hit_block.push_back(field == FIELD_UNFRAMED ? -1 : frame_model::LANES * model.position[lane] + lane);
        random_hit_bit.push_back(field == FIELD_UNFRAMED ? -1 : model.bit_count[lane]);
        random_hit_field.push_back(field);
        random_hit_state.push_back(field == FIELD_UNFRAMED ? RANDOM_UNFRAMED : RANDOM_WAITING);
        random_hit_frame_good.push_back(1'b0);
        random_hit_client.push_back(-1);
        random_hit_header.push_back(2'b00);
        random_hit_word.push_back(64'd0);
        random_hit_decoded.push_back(0.0);
        if (field != FIELD_UNFRAMED) random_waiting.push_back(index);
        return 1'b1;
    endfunction

    // Outcome of the random hits of a decoded frame. The word as sent is the
    // received payload, descrambled, with every payload hit of its block
    // inverted back.
    function automatic void resolve_random_hits(decoded_frame frame);
        bit [63:0] flips[int];
        int        hit;
        int        block;
        int        slot;
        bit [15:0] behind;
        foreach (random_waiting[i]) begin
            hit = random_waiting[i];
            if (random_hit_fn[hit] == frame.fn && random_hit_bit[hit] >= 2) begin
                block = random_hit_block[hit];
                if (!flips.exists(block)) flips[block] = 64'd0;
                flips[block][65 - random_hit_bit[hit]] ^= 1'b1;
            end
        end
        for (int i = 0; i < random_waiting.size(); i++) begin
            hit = random_waiting[i];
            behind = frame.fn - random_hit_fn[hit];
            if (behind == 16'd0) begin
                block = random_hit_block[hit];
                slot = block - frame_model::OH_BLOCKS;
                random_hit_state[hit] = RANDOM_RESOLVED;
                random_hit_frame_good[hit] = frame.crc_ok && frame.overhead_ok;
                random_hit_header[hit] = frame.blocks[block][65:64];
                random_hit_decoded[hit] = $realtime;
                if (slot >= 0 && slot < frame_model::CLIENT_SLOTS) begin
                    random_hit_client[hit] = slot % frame_model::CLIENTS;
                    random_hit_word[hit] = frame.blocks[block][63:0] ^ frame_model::keystream(slot) ^
                                           (flips.exists(block) ? flips[block] : 64'd0);
                end
            end else if (behind < 16'h8000) begin
                random_hit_state[hit] = RANDOM_LOST;
            end else begin
                continue;
            end
            random_waiting.delete(i);
            i--;
        end
        if (spoiled_frame.exists(int'(frame.fn))) spoiled_frame.delete(int'(frame.fn));
    endfunction

    function automatic bit transient_now();
        return garble_lanes != '0 || $realtime - garble_ended < 20000.0;
    endfunction

    function automatic void log_event(int kind, int lane);
        event_time.push_back($realtime);
        event_kind.push_back(kind);
        event_lane.push_back(lane);
        event_transient.push_back(transient_now());
    endfunction

    // Client and word of each data hit in a decoded frame. The model took
    // the inverted bit in, so the bit is inverted back. A hit whose frame
    // was passed over is lost.
    function automatic void resolve_data_hits(decoded_frame frame);
        int        hit;
        int        slot;
        bit [15:0] behind;
        for (int i = 0; i < data_hits_waiting.size(); i++) begin
            hit = data_hits_waiting[i];
            behind = frame.fn - data_hit_fn[hit];
            if (behind == 16'd0) begin
                slot = data_hit_block[hit] - frame_model::OH_BLOCKS;
                if (frame.blocks[data_hit_block[hit]][65:64] != frame_model::HDR_DATA ||
                    slot >= frame_model::CLIENT_SLOTS)
                    tb_error($sformatf("aggregate channel: hit block %0d of frame %0d is not a data block",
                                       data_hit_block[hit], frame.fn));
                resolved_client.push_back(slot % frame_model::CLIENTS);
                resolved_word.push_back(frame.blocks[data_hit_block[hit]][63:0] ^ frame_model::keystream(slot) ^
                                        (64'd1 << data_hit_bit[hit]));
                resolved_bit.push_back(data_hit_bit[hit]);
            end else if (behind < 16'h8000) begin
                data_hits_lost++;
            end else begin
                continue;
            end
            data_hits_waiting.delete(i);
            i--;
        end
    endfunction

    // outcome of every frame the model completes, and its lock losses
    function automatic void model_results(longint losses_before[LANES]);
        decoded_frame frame;
        for (int l = 0; l < LANES; l++)
            for (longint n = losses_before[l]; n < longint'(model.block_lock_losses[l]); n++) begin
                model_lock_losses[l]++;
                log_event(EVENT_LOCK_LOSS, l);
            end
        while (model.frames.size() != 0) begin
            frame = model.frames.pop_front();
            model_frames++;
            if (data_hits_waiting.size() != 0) resolve_data_hits(frame);
            if (random_waiting.size() != 0) resolve_random_hits(frame);
            if (frame.crc_ok && frame.overhead_ok && frame.rec.valid) model_good_records[frame.rec.client]++;
            if (!frame.crc_ok) begin
                model_crc_frames++;
                model_failed_frames++;
                log_event(EVENT_CRC, 0);
            end else if (!frame.overhead_ok) begin
                model_failed_frames++;
                log_event(EVENT_FAILED, 0);
            end
            if (frame.bip_checked)
                for (int l = 0; l < LANES; l++)
                    if (frame.bip_error[l]) begin
                        model_bip[l]++;
                        log_event(EVENT_BIP, l);
                    end
        end
    endfunction

    function automatic void parse_hits();
        string text;
        string token;
        text = plus_string("agg_error_lanes", "");
        for (int i = 0; i < text.len(); i++)
            if (text[i] >= "0" && text[i] <= "4") hit_lanes[int'(text[i]) - 48] = 1'b1;
        hit_every = int'(plus_int("agg_error_every_blocks", 0));
        if (hit_every <= 0) hit_lanes = '0;

        text = plus_string("agg_error_kinds", "overhead,stuff,idle");
        hit_kinds = '0;
        token = "";
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ",") begin
                case (token)
                    "overhead": hit_kinds[KIND_OVERHEAD] = 1'b1;
                    "data":     hit_kinds[KIND_DATA] = 1'b1;
                    "stuff":    hit_kinds[KIND_STUFF] = 1'b1;
                    "idle":     hit_kinds[KIND_IDLE] = 1'b1;
                    default:    tb_error({"aggregate channel: unknown block kind ", token});
                endcase
                token = "";
            end else begin
                token = {token, string'(text[i])};
            end
        end

        text = plus_string("agg_error_bits", "20");
        token = "";
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ",") begin
                if (token.atoi() < 0 || token.atoi() > 63)
                    tb_error({"aggregate channel: payload bit out of range ", token});
                hit_bits.push_back(token.atoi());
                token = "";
            end else begin
                token = {token, string'(text[i])};
            end
        end

    endfunction

    initial begin
        int  seed;
        real phase;
        seed = int'(plus_int("agg_seed", 7));
        void'($urandom(seed));
        delay_now = plus_real("agg_delay_ns", 10.0);
        if (delay_now < MIN_DELAY) delay_now = MIN_DELAY;
        delay_target = delay_now;
        delay_updated = 0.0;
        slew = plus_real("agg_slew_ppm", 10.0) * 1.0e-6;
        phase = plus_real("agg_clock_phase_ps", 0.0) / 1000.0;
        clock_offset = phase > 0.0 ? phase : 0.0;
        lane_offset = phase < 0.0 ? -phase : 0.0;
        error_rate = plus_real("agg_ber", 0.0);
        parse_hits();
        // +agg_error_dry counts the hits in the model but sends clean bits,
        // for a check to be seen failing
        hits_dry = plus_flag("agg_error_dry");
        // +agg_random_dry records random hits and gives them to the model,
        // but sends clean bits, for a check to be seen failing
        random_dry = plus_flag("agg_random_dry");
        foreach (field_hits[f]) field_hits[f] = 0;
        foreach (model_good_records[c]) model_good_records[c] = 0;
        model_on = hit_lanes != '0 || plus_flag("agg_model");
        model = new();
        for (int l = 0; l < LANES; l++) begin
            lane_queue[l] = new();
            skew[l] = real'(plus_int($sformatf("agg_skew_bits%0d", l), 0)) * SAMPLE_NS;
            error_pending[l] = 1'b0;
            errors_injected[l] = 0;
            error_countdown[l] = error_gap();
            random_countdown[l] = -1;
            sent_first[l] = 1'b0;
            hit_countdown[l] = hit_every;
            hit_armed[l] = 1'b0;
            hit_position[l] = -1;
            model_bip[l] = 0;
            model_lock_losses[l] = 0;
        end
        foreach (hits_by_kind[k]) hits_by_kind[k] = 0;
        arx_clk = 1'b0;
        arx_data = '0;
    end

    // A lane skewed by N bits sees the delay of N bits later than its
    // clock edge, so a fast slew would move the data off the sampling point.
    initial begin : slew_limit
        realtime largest;
        #0;
        largest = 0.0;
        foreach (skew[l]) if (skew[l] > largest) largest = skew[l];
        if (slew * largest > 0.25 * SAMPLE_NS)
            tb_error($sformatf("aggregate channel: slew %.0f ppm with %.1f ns of skew moves data %.3f ns off the clock",
                               slew * 1.0e6, largest, slew * largest));
    end

    // scheduled block errors
    initial begin : scheduled_hits
        real start_us;
        real stop_us;
        #0;
        start_us = plus_real("agg_error_start_us", -1.0);
        stop_us = plus_real("agg_error_stop_us", -1.0);
        if (start_us >= 0.0) begin
            #(start_us * 1000.0);
            set_hits(1'b1);
            if (stop_us > start_us) begin
                #((stop_us - start_us) * 1000.0);
                set_hits(1'b0);
            end
        end
    end

    // input side
    initial begin : sample
        realtime   edge_time;
        realtime   due;
        bit        clock;
        bit        value;
        bit        hit;
        bit        random;
        int        field;
        longint    losses_before[LANES];
        timed_bits queue;
        #0;
        forever begin
            @(posedge atx_clk or negedge atx_clk);
            edge_time = $realtime;
            clock = atx_clk;
            #(SAMPLE_DELAY);
            due = edge_time + current_delay(edge_time);
            clock_queue.due.push_back(due + clock_offset);
            clock_queue.value.push_back(clock);
            for (int l = 0; l < LANES; l++) begin
                value = atx_data[l] ^ corrupt(l);
                if (model_on) begin
                    field = bit_field(l, atx_data[l]);
                    random = random_hit(l, field, edge_time);
                    hit = block_hit(l);
                    if (garble_lanes[l]) value = 1'($urandom);
                    losses_before[l] = longint'(model.block_lock_losses[l]);
                    model.push_bit(l, value ^ hit ^ random, edge_time);
                    if (!hits_dry) value ^= hit;
                    if (!random_dry) value ^= random;
                end
                queue = lane_queue[l];
                queue.due.push_back(due + skew[l] + lane_offset);
                queue.value.push_back(value);
            end
            if (model_on) model_results(losses_before);
            ->pushed;
        end
    end

    // output side, one process per signal
    initial begin : drive_clock
        forever begin
            while (clock_queue.due.size() == 0) @pushed;
            if (clock_queue.due[0] > $realtime) #(clock_queue.due[0] - $realtime);
            arx_clk = clock_queue.value[0] && !cut_active;
            void'(clock_queue.due.pop_front());
            void'(clock_queue.value.pop_front());
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : drive_lane
        initial begin
            timed_bits queue;
            #0;
            queue = lane_queue[lane];
            forever begin
                while (queue.due.size() == 0) @pushed;
                if (queue.due[0] > $realtime) #(queue.due[0] - $realtime);
                arx_data[lane] = queue.value[0] && !cut_active && !stuck_lanes[lane];
                void'(queue.due.pop_front());
                void'(queue.value.pop_front());
            end
        end
    end

    // optional wander of the common delay and a scheduled cut
    initial begin : wander
        real     amplitude;
        realtime half_period;
        realtime base;
        #0;
        amplitude = plus_real("agg_wander_ns", 0.0);
        half_period = plus_real("agg_wander_us", 100.0) * 500.0;
        base = delay_target;
        if (amplitude > 0.0) begin
            if (base - amplitude < MIN_DELAY) base = MIN_DELAY + amplitude;
            forever begin
                set_delay_ps((base + amplitude) * 1000.0);
                #(half_period);
                set_delay_ps((base - amplitude) * 1000.0);
                #(half_period);
            end
        end
    end

    initial begin : scheduled_cut
        real cut_at;
        real cut_length;
        cut_at = plus_real("agg_cut_at_us", -1.0);
        cut_length = plus_real("agg_cut_us", 0.0);
        if (cut_at >= 0.0) begin
            #(cut_at * 1000.0);
            cut(1'b1);
            #(cut_length * 1000.0);
            cut(1'b0);
        end
    end

endmodule
