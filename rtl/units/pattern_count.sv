// Pattern checker counts of every link, in clk_core.
// One engine visits a link per cycle, in turn or next after a snapshot
// request, and takes the block the link's checker has reported since the
// last visit. The live counts and the snapshots sit in distributed RAM, one
// word per link, and a per-link valid flag stands in for the reset they lack.
module pattern_count #(
    parameter int LINKS = 8
) (
    input  logic                  clk_core,
    input  logic                  rst_core_n,
    input  logic [LINKS-1:0]      check_run,
    input  logic [LINKS-1:0]      check_locked,
    input  logic [LINKS-1:0]      check_toggle,
    input  logic [LINKS-1:0][7:0] check_report,
    input  logic [LINKS-1:0]      snapshot,
    input  logic [2:0]            read_link,

    output logic [LINKS-1:0]      locked,
    output logic                  snapshot_done,
    output logic                  read_valid,
    output logic                  read_lost,
    output logic [15:0]           read_errors,
    output logic [31:0]           read_bits
);

    localparam int INDEX_BITS = $clog2(LINKS);
    localparam int BLOCK_BITS = 25;

    typedef struct packed {
        logic                  lost;
        logic [15:0]           errors;
        logic [BLOCK_BITS-1:0] blocks;
    } counts_t;

    // synchronizers, one per link and signal
    logic [LINKS-1:0] toggle;

    for (genvar link = 0; link < LINKS; link++) begin : link_sync
        sync_bit toggle_sync (.clk(clk_core), .rst_n(rst_core_n), .d(check_toggle[link]), .q(toggle[link]));
        sync_bit locked_sync (.clk(clk_core), .rst_n(rst_core_n), .d(check_locked[link]), .q(locked[link]));
    end

    // visit order
    logic [INDEX_BITS-1:0] turn;
    logic [INDEX_BITS-1:0] visit;
    logic                  visit_snapshot;
    logic [INDEX_BITS-1:0] asked;

    always_comb begin
        asked = '0;
        for (int link = 0; link < LINKS; link++)
            if (snapshot[link]) asked = INDEX_BITS'(link);
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            turn           <= '0;
            visit          <= '0;
            visit_snapshot <= 1'b0;
        end else begin
            visit_snapshot <= snapshot != '0;
            if (snapshot != '0) begin
                visit <= asked;
            end else begin
                visit <= turn;
                turn  <= turn == INDEX_BITS'(LINKS - 1) ? '0 : turn + 1'b1;
            end
        end
    end

    // visit: compare the flag and take the report
    // The report has been held since the flag toggled, and the flag reaches
    // this compare only through its synchronizer, so the report is settled.
    // Visits in the two cycles after reset leave the link unprimed, because
    // the synchronizers still show their reset value then.
    logic [1:0]            settle;
    logic [LINKS-1:0]      last;
    logic [LINKS-1:0]      primed;
    logic                  taken;
    logic [7:0]            taken_errors;
    logic [INDEX_BITS-1:0] update;
    logic                  update_snapshot;
    logic                  update_primed;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            settle          <= '0;
            last            <= '0;
            primed          <= '0;
            taken           <= 1'b0;
            taken_errors    <= '0;
            update          <= '0;
            update_snapshot <= 1'b0;
            update_primed   <= 1'b0;
        end else begin
            settle          <= {settle[0], 1'b1};
            last[visit]     <= toggle[visit];
            primed[visit]   <= primed[visit] || settle[1];
            update          <= visit;
            update_snapshot <= visit_snapshot;
            update_primed   <= primed[visit];

            taken        <= 1'b0;
            taken_errors <= '0;
            if (primed[visit] && check_run[visit] && toggle[visit] != last[visit]) begin
                taken        <= 1'b1;
                taken_errors <= check_report[visit];
            end
        end
    end

    // update: add the block, or copy to the snapshot and restart
    // The first visit after reset restarts the live counts as a snapshot
    // does, which stands in for the reset the RAM lacks. A snapshot of a
    // link not yet visited reads zero through its valid flag.
    counts_t               live_ram [LINKS];
    counts_t               snap_ram [LINKS];
    logic [LINKS-1:0]      snap_valid;
    counts_t               live;
    counts_t               added;
    counts_t               restarted;
    logic                  restart;
    logic [16:0]           errors_sum;
    logic [BLOCK_BITS:0]   blocks_sum;

    assign live       = live_ram[update];
    assign restart    = update_snapshot || !update_primed;
    assign errors_sum = {1'b0, live.errors} + 17'(taken_errors);
    assign blocks_sum = {1'b0, live.blocks} + (BLOCK_BITS + 1)'(taken);

    always_comb begin
        added.lost       = live.lost || (taken && taken_errors >= 8'd32);
        added.errors     = errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
        added.blocks     = blocks_sum[BLOCK_BITS] ? {BLOCK_BITS{1'b1}} : blocks_sum[BLOCK_BITS-1:0];
        restarted.lost   = taken && taken_errors >= 8'd32;
        restarted.errors = 16'(taken_errors);
        restarted.blocks = BLOCK_BITS'(taken);
    end

    always_ff @(posedge clk_core) begin
        if (update_snapshot) snap_ram[update] <= live;
        live_ram[update] <= restart ? restarted : added;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            snap_valid    <= '0;
            snapshot_done <= 1'b0;
        end else begin
            snapshot_done <= update_snapshot;
            if (update_snapshot) snap_valid[update] <= update_primed;
        end
    end

    // host read of a snapshot, zero until the link's first snapshot
    counts_t snap;

    assign snap        = snap_ram[read_link];
    assign read_valid  = snap_valid[read_link];
    assign read_lost   = snap.lost;
    assign read_errors = snap.errors;
    assign read_bits   = {snap.blocks, {7{&snap.blocks}}};

endmodule
