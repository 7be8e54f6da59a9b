// Formal properties of pattern_count at a reduced number of links
module pattern_count_props #(
    parameter int LINKS   = 2,
    parameter int SETTLE  = LINKS + 3,
    parameter int SPACING = LINKS + 1,
    parameter bit FREE_RESET_FLAG = 1'b0
) (
    input logic                  clk_core,
    input logic                  rst_core_n,
    input logic [LINKS-1:0]      check_run,
    input logic [LINKS-1:0]      check_locked,
    input logic [LINKS-1:0]      check_toggle,
    input logic [LINKS-1:0][7:0] check_report,
    input logic [LINKS-1:0]      snapshot,
    input logic [2:0]            read_link
);

    localparam int INDEX_BITS  = $clog2(LINKS);
    localparam int BLOCK_BITS  = 25;
    localparam int LAST_VISIT  = LINKS + 2;
    localparam logic [BLOCK_BITS-1:0] BLOCKS_FULL = {BLOCK_BITS{1'b1}};

    logic [LINKS-1:0] locked;
    logic             snapshot_done;
    logic             read_valid;
    logic             read_lost;
    logic [15:0]      read_errors;
    logic [31:0]      read_bits;

    pattern_count #(.LINKS(LINKS)) dut (
        .clk_core, .rst_core_n, .check_run, .check_locked, .check_toggle, .check_report,
        .snapshot, .read_link, .locked, .snapshot_done, .read_valid, .read_lost,
        .read_errors, .read_bits
    );

    // reset state
    logic started = 1'b0;
    logic after_reset;

    always_ff @(posedge clk_core) started <= 1'b1;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) after_reset <= 1'b1;
        else             after_reset <= 1'b0;
    end

    logic [1:0] settled;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)       settled <= '0;
        else if (settled != 3) settled <= settled + 1'b1;
    end

    always_comb if (!started) assume (!rst_core_n);

    // The card holds every checker in reset while clk_core is in reset, so
    // the flag is zero in the first cycle after the release. The free task
    // drops this and lets the flag start at either value.
    always_comb if (!FREE_RESET_FLAG && after_reset) assume (check_toggle == '0);

    // host side: one request at a time, SPACING cycles apart, on a real link
    logic [7:0] request_gap;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)          request_gap <= '0;
        else if (snapshot != '0)  request_gap <= 8'(SPACING - 1);
        else if (request_gap != 0) request_gap <= request_gap - 1'b1;
    end

    always_comb begin
        assume ((snapshot & (snapshot - 1'b1)) == '0);
        if (request_gap != 0) assume (snapshot == '0);
        assume (read_link < LINKS);
    end

    // checker side: after a toggle, flag and report hold for SETTLE cycles
    logic [LINKS-1:0]      toggle_before;
    logic [LINKS-1:0][7:0] report_before;
    logic [LINKS-1:0]      toggled;

    always_ff @(posedge clk_core) begin
        toggle_before <= check_toggle;
        report_before <= check_report;
    end

    for (genvar link = 0; link < LINKS; link++) begin : settle
        logic [7:0] hold;

        assign toggled[link] = !after_reset && check_toggle[link] != toggle_before[link];

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n)        hold <= '0;
            else if (toggled[link]) hold <= 8'(SETTLE - 1);
            else if (hold != 0)     hold <= hold - 1'b1;
        end

        always_comb if (hold != 0) begin
            assume (check_toggle[link] == toggle_before[link]);
            assume (check_report[link] == report_before[link]);
        end
    end

    // reference model of the visits
    // A request made in one cycle is the visit of the next. A toggle at the
    // inputs in cycle t is seen by a visit from cycle t + 2, and counts only
    // if the link had its first visit by cycle t + 1, since a later first
    // visit takes the new value as its starting point. A first visit comes
    // two cycles or more after the reset.
    logic                  requested;
    logic [INDEX_BITS-1:0] requested_link;
    logic [2:0]            request_age;
    logic [INDEX_BITS-1:0] visit;
    logic [LINKS-1:0]      visited;
    logic [LINKS-1:0]      pending;
    logic [LINKS-1:0][3:0] pending_age;
    logic [LINKS-1:0][7:0] pending_report;
    logic [LINKS-1:0]      consumed;
    logic                  take;
    logic [7:0]            take_report;

    assign visit = dut.visit;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            requested      <= 1'b0;
            requested_link <= '0;
            request_age    <= '0;
        end else begin
            requested   <= snapshot != '0;
            request_age <= {request_age[1:0], snapshot != '0};
            for (int link = 0; link < LINKS; link++)
                if (snapshot[link]) requested_link <= INDEX_BITS'(link);
        end
    end

    always_comb begin
        consumed    = '0;
        take        = 1'b0;
        take_report = '0;
        for (int link = 0; link < LINKS; link++)
            if (visit == INDEX_BITS'(link) && pending[link] && pending_age[link] >= 2) begin
                consumed[link] = 1'b1;
                take           = check_run[link];
                take_report    = pending_report[link];
            end
    end

    for (genvar link = 0; link < LINKS; link++) begin : reference
        logic here;

        // Visits in the two cycles after reset see the synchronizer's reset
        // value and are not first visits
        assign here = visit == INDEX_BITS'(link) && settled >= 2;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                visited[link]        <= 1'b0;
                pending[link]        <= 1'b0;
                pending_age[link]    <= '0;
                pending_report[link] <= '0;
            end else begin
                if (here) visited[link] <= 1'b1;
                if (pending[link]) pending_age[link] <= pending_age[link] + 1'b1;

                if (consumed[link] || (pending[link] && pending_age[link] == 1 && !visited[link] && !here))
                    pending[link] <= 1'b0;

                if (toggled[link]) begin
                    pending[link]        <= 1'b1;
                    pending_age[link]    <= 4'd1;
                    pending_report[link] <= check_report[link];
                end
            end
        end
    end

    // reference counts, one cycle behind the visit as the RAMs are
    // The shadow counts are a bit wider than the RTL's and saturate at their
    // own all ones, so they stand for the true sums as far as the RTL's
    // saturated values can tell.
    typedef struct packed {
        logic        lost;
        logic [16:0] errors;
        logic [25:0] blocks;
    } shadow_t;

    logic                  update_take;
    logic [7:0]            update_report;
    logic [INDEX_BITS-1:0] update_link;
    logic                  update_snapshot;
    logic                  update_first;
    logic                  update_run_low;
    shadow_t               live [LINKS];
    shadow_t               snap [LINKS];
    logic [LINKS-1:0]      snapped;
    shadow_t               block;
    shadow_t               summed;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            update_take     <= 1'b0;
            update_report   <= '0;
            update_link     <= '0;
            update_snapshot <= 1'b0;
            update_first    <= 1'b1;
            update_run_low  <= 1'b0;
        end else begin
            update_take     <= take;
            update_report   <= take_report;
            update_link     <= visit;
            update_snapshot <= requested;
            update_first    <= !visited[visit] || settled < 2;
            update_run_low  <= !check_run[visit];
        end
    end

    function automatic shadow_t add(shadow_t counts, shadow_t block);
        logic [17:0] errors;
        logic [26:0] blocks;
        errors = {1'b0, counts.errors} + {1'b0, block.errors};
        blocks = {1'b0, counts.blocks} + {1'b0, block.blocks};
        add.lost   = counts.lost || block.lost;
        add.errors = errors[17] ? '1 : errors[16:0];
        add.blocks = blocks[26] ? '1 : blocks[25:0];
    endfunction

    always_comb begin
        block.lost   = update_take && update_report >= 8'd32;
        block.errors = update_take ? 17'(update_report) : '0;
        block.blocks = update_take ? 26'd1 : '0;
        summed       = add(live[update_link], block);
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int link = 0; link < LINKS; link++) begin
                live[link]    <= '0;
                snap[link]    <= '0;
                snapped[link] <= 1'b0;
            end
        end else if (update_snapshot) begin
            snap[update_link]    <= live[update_link];
            snapped[update_link] <= 1'b1;
            live[update_link]    <= block;
        end else begin
            live[update_link]    <= summed;
        end
    end

    // values of the RTL's counts
    function automatic logic [15:0] errors_of(shadow_t counts);
        return counts.errors > 17'hFFFF ? 16'hFFFF : counts.errors[15:0];
    endfunction

    function automatic logic [BLOCK_BITS-1:0] blocks_of(shadow_t counts);
        return counts.blocks > 26'(BLOCKS_FULL) ? BLOCKS_FULL : counts.blocks[BLOCK_BITS-1:0];
    endfunction

    function automatic logic [31:0] bits_of(shadow_t counts);
        return blocks_of(counts) == BLOCKS_FULL ? 32'hFFFF_FFFF : {blocks_of(counts), 7'd0};
    endfunction

    // properties
    // The host port masks the snapshot with read_valid, as host_regs does.
    logic [INDEX_BITS-1:0] read_index;
    shadow_t               read_snap;

    assign read_index = read_link[INDEX_BITS-1:0];
    assign read_snap  = snap[read_index];

    always_comb if (rst_core_n) begin
        read_port_errors: assert ((read_valid ? read_errors : 16'd0) == errors_of(read_snap));
        read_port_bits:   assert ((read_valid ? read_bits : 32'd0) == bits_of(read_snap));
        read_port_lost:   assert ((read_valid && read_lost) == read_snap.lost);
        read_port_valid:  assert (snapped[read_index] || !read_valid);
        snapshot_latency: assert (snapshot_done == request_age[2]);
        snapshot_visit:   assert (!requested || visit == requested_link);

        take_matches:     assert (dut.taken == update_take);
        take_errors:      assert (!update_take || dut.taken_errors == update_report);
        take_first_visit: assert (!(update_first && dut.taken));
        take_run_low:     assert (!(update_run_low && dut.taken));
    end

    // reachability of the counting cases
    always_comb if (rst_core_n) begin
        cover_two_blocks:    cover (read_valid && read_link == 3'd1 && read_bits == 32'd256 && read_errors == 16'd40);
        cover_same_visit:    cover (update_snapshot && update_take);
        cover_lost:          cover (read_valid && read_lost && read_bits == 32'd128);
        cover_run_low:       cover (consumed != '0 && !take);
    end

    logic [1:0] releases = '0;

    always_ff @(posedge clk_core)
        if (rst_core_n && after_reset && releases != 3) releases <= releases + 1'b1;

    always_comb cover_reset: cover (releases == 2 && update_take);

    // induction invariants of the pipeline
    always_comb if (rst_core_n) begin
        state_index:    assert (visit < LINKS && dut.turn < LINKS && update_link < LINKS);
        state_update:   assert (dut.update == update_link && dut.update_snapshot == update_snapshot &&
                                dut.update_primed == !update_first);
        state_visit:    assert (dut.visit_snapshot == requested && requested == request_age[0] &&
                                update_snapshot == request_age[1]);
        state_turn:     assert (after_reset || requested || dut.turn == (visit == INDEX_BITS'(LINKS - 1) ? '0 : visit + 1'b1));
        state_gap:      assert ((!request_age[0] || request_gap == 8'(SPACING - 1)) &&
                                (!request_age[1] || request_gap == 8'(SPACING - 2)));
    end

    for (genvar link = 0; link < LINKS; link++) begin : per_link
        logic [3:0] unvisited;
        logic [1:0] locked_before;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                unvisited     <= '0;
                locked_before <= '0;
            end else begin
                unvisited     <= visit == INDEX_BITS'(link) ? 4'd0 : unvisited + (unvisited != 4'hF);
                locked_before <= {locked_before[0], check_locked[link]};
            end
        end

        always_comb if (rst_core_n) begin
            visit_first:    assert (visited[link] || unvisited <= LINKS + 1);
            visit_bound:    assert (!visited[link] || unvisited <= LINKS);
            report_taken:   assert (!pending[link] || pending_age[link] <= LAST_VISIT);
            lock_latency:   assert (locked[link] == locked_before[1]);
            live_counts:    assert (!dut.primed[link] || (update_first && update_link == INDEX_BITS'(link)) ||
                                    dut.live_ram[link] == {live[link].lost, errors_of(live[link]), blocks_of(live[link])});
            snap_counts:    assert (!dut.snap_valid[link] ||
                                    dut.snap_ram[link] == {snap[link].lost, errors_of(snap[link]), blocks_of(snap[link])});
        end

        // reachability of the bounds
        always_comb if (rst_core_n) begin
            cover_last_visit: cover (consumed[link] && pending_age[link] == LAST_VISIT);
            cover_unvisited:  cover (visited[link] && unvisited == LINKS);
        end

        // induction invariants
        always_comb if (rst_core_n) begin
            state_primed:   assert (dut.primed[link] == visited[link]);
            state_valid:    assert (!dut.snap_valid[link] || snapped[link]);
            state_hold:     assert (!pending[link] || (pending_age[link] != 0 &&
                                    32'(settle[link].hold) + 32'(pending_age[link]) == SETTLE));
            state_report:   assert (!pending[link] || pending_report[link] == report_before[link]);
            state_sync:     assert (settled != 3 || (dut.link_sync[link].toggle_sync.meta == toggle_before[link] &&
                                    (dut.toggle[link] != toggle_before[link]) == (pending[link] && pending_age[link] == 1)));
            state_last:     assert (!visited[link] ||
                                    (dut.last[link] != dut.toggle[link]) == (pending[link] && pending_age[link] >= 2));
            live_empty:     assert (dut.primed[link] || live[link] == '0);
            snap_empty:     assert (dut.snap_valid[link] || snap[link] == '0);
        end
    end

endmodule
