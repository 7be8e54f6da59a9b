// Word fetch of line_tx: every start finds its start word, every answer is its own

`ifndef NO_INCLUDES

// A fetch decided in cycle 0 puts rd_en out in cycle 1 and is taken in
// cycle 10, so its request left line_tx TAKE_AFTER_REQUEST cycles before the
// take. The request reaches the demapper fh_pkg::READ_REQUEST_STAGES cycles after it
// leaves, and the answer leaves the demapper fh_pkg::READ_RETURN_STAGES + 1 cycles
// before the take.
localparam int TAKE_AFTER_REQUEST = 9;
localparam int FETCH_HISTORY      = TAKE_AFTER_REQUEST + 2;
localparam int FETCH_CYCLES_SEEN  = TAKE_AFTER_REQUEST + 1;

typedef struct {
    bit                  request;
    logic [fh_pkg::SEQ_BITS-1:0] request_seq;
    bit                  arrived;
    logic [fh_pkg::SEQ_BITS-1:0] arrived_seq;
    bit                  answer;
    logic [63:0]         answer_data;
    logic                answer_hit;
    bit                  in_reset;
} fetch_cycle_t;

int unsigned fetch_starts [LINKS];
int unsigned fetch_starts_missing [LINKS];
int unsigned fetch_takes [LINKS];
int unsigned fetch_takes_foreign [LINKS];
int          fetch_closest_start = -1;
int          fetch_closest_command = -1;
int unsigned fetch_dropped_in_flight = 0;
int unsigned fetch_reset_in_flight = 0;
string       fetch_first_missing = "";
string       fetch_first_foreign = "";

// Each link is sampled at the falling edge of clk_ctx, so every value is the
// one held through that cycle. history[0] is this cycle.
for (genvar link = 0; link < LINKS; link++) begin : fetch_watch
    fetch_cycle_t        history [FETCH_HISTORY];
    bit                  taken = 1'b0;
    logic [fh_pkg::SEQ_BITS-1:0] taken_seq = '0;
    int                  taken_cycle = 0;
    int                  command_cycle = 0;
    int                  cycle = 0;

    always @(negedge dut.clk_ctx) begin
        fetch_cycle_t now;
        bit           take;
        bit           start;
        logic [fh_pkg::SEQ_BITS-1:0] start_seq;

        cycle++;
        now.request     = dut.link[link].rd_en === 1'b1;
        now.request_seq = dut.link[link].rd_seq;
        now.arrived     = dut.link[link].buffer_rd_en === 1'b1;
        now.arrived_seq = dut.link[link].buffer_rd_seq;
        now.answer      = dut.link[link].buffer_rd_valid === 1'b1;
        now.answer_data = dut.link[link].buffer_rd_data;
        now.answer_hit  = dut.link[link].buffer_rd_hit;
        now.in_reset    = dut.link[link].line_tx.rst_tx_n !== 1'b1 || dut.link[link].link_rst_ctx_n !== 1'b1;
        for (int age = FETCH_HISTORY - 1; age > 0; age--) history[age] = history[age - 1];
        history[0] = now;

        take  = dut.link[link].line_tx.take === 1'b1 && !now.in_reset;
        start = dut.link[link].line_tx.start_window === 1'b1 && !now.in_reset;
        start_seq = fh_pkg::SEQ_BITS'(dut.link[link].line_tx.position >> 6);

        // start word
        if (start) begin
            fetch_starts[link]++;
            if (taken && (fetch_closest_start < 0 || cycle - taken_cycle < fetch_closest_start))
                fetch_closest_start = cycle - taken_cycle;
            if (fetch_closest_command < 0 || cycle - command_cycle < fetch_closest_command)
                fetch_closest_command = cycle - command_cycle;
            if (dut.link[link].line_tx.next_ready !== 1'b1 || !taken || taken_seq !== start_seq) begin
                fetch_starts_missing[link]++;
                if (fetch_first_missing == "")
                    fetch_first_missing = $sformatf("link %0d at %.3f ns: next_ready %b, %s, start word %0d",
                                                    link, $realtime, dut.link[link].line_tx.next_ready,
                                                    taken ? $sformatf("word %0d taken", taken_seq) : "no word taken",
                                                    start_seq);
            end
        end

        // The word taken must answer the request that line_tx sent
        // TAKE_AFTER_REQUEST cycles ago, carried through both stages with no
        // reset on either side since.
        if (take) begin
            bit           own;
            fetch_cycle_t request;
            fetch_cycle_t arrived;
            fetch_cycle_t answer;
            own     = cycle > FETCH_HISTORY;
            request = history[TAKE_AFTER_REQUEST];
            arrived = history[TAKE_AFTER_REQUEST - fh_pkg::READ_REQUEST_STAGES];
            answer  = history[fh_pkg::READ_RETURN_STAGES + 1];
            for (int age = 0; age <= TAKE_AFTER_REQUEST + 1; age++) if (history[age].in_reset) own = 1'b0;
            own = own && request.request && arrived.arrived && arrived.arrived_seq === request.request_seq &&
                  answer.answer && dut.link[link].line_tx.rd_data_q === answer.answer_data &&
                  dut.link[link].line_tx.rd_hit_q === answer.answer_hit;
            fetch_takes[link]++;
            if (!own) begin
                fetch_takes_foreign[link]++;
                if (fetch_first_foreign == "")
                    fetch_first_foreign = $sformatf("link %0d at %.3f ns: request %b seq %0d, at the demapper %b seq %0d, answer %b",
                                                    link, $realtime, request.request, request.request_seq,
                                                    arrived.arrived, arrived.arrived_seq, answer.answer);
            end
        end

        if (dut.link[link].line_tx.command_start === 1'b1) command_cycle = cycle;

        // cases met: a command or a reset while a fetch is on its way
        if (now.in_reset && !history[1].in_reset) begin
            for (int age = 1; age < FETCH_HISTORY; age++)
                if (history[age].request || history[age].arrived || history[age].answer) begin
                    fetch_reset_in_flight++;
                    break;
                end
        end
        if (dut.link[link].line_tx.command_drop === 1'b1 && !now.in_reset &&
            (dut.link[link].line_tx.fetch === 1'b1 || dut.link[link].line_tx.in_flight !== '0))
            fetch_dropped_in_flight++;

        // A command drops the word, a start or a merge uses it, and a take
        // in the same cycle as a drop is dropped with it.
        if (dut.link[link].line_tx.command_drop === 1'b1 || now.in_reset) begin
            taken = 1'b0;
        end else if (take) begin
            taken     = 1'b1;
            taken_seq = history[TAKE_AFTER_REQUEST].request_seq;
            taken_cycle = cycle;
        end else if (start || dut.link[link].line_tx.merge === 1'b1) begin
            taken = 1'b0;
        end
    end
end

// +late_start_word holds back the start word of link 0's first start: no
// fetch is decided from its command until five cycles before the start is
// due, so the answer comes after the start. This stands for a start that
// waits less than the fetch takes, and the start word check must fail on it.
// A released variable keeps its forced value, so fetch is forced low, which
// is what line_tx holds between fetches, before the release.
initial if (plus_flag("late_start_word")) begin
    wait (dut.rst_ctx_n === 1'b1);
    do @(negedge dut.clk_ctx);
    while (dut.link[0].line_tx.command_start !== 1'b1);
    tb_note("planted: start word fetch of link 0 held back until the start is due");
    force dut.link[0].line_tx.fetch = 1'b0;
    repeat (3) @(negedge dut.clk_ctx);
    while ($signed(dut.link[0].line_tx.to_start) < -32'sd170) @(negedge dut.clk_ctx);
    release dut.link[0].line_tx.fetch;
end

// +foreign_answer inverts the data of link 0's first answer on its way out
// of the return stages, in the cycle before line_tx takes it, so that the
// own answer check is seen to fail. It comes before any window opens.
initial if (plus_flag("foreign_answer")) begin
    logic [63:0] inverted;
    wait (dut.rst_ctx_n === 1'b1);
    do @(negedge dut.clk_ctx);
    while (!(dut.link[0].line_tx.in_flight[FETCH_CYCLES_SEEN - 2] === 1'b1 && dut.link[0].rd_valid === 1'b1));
    tb_note("planted: first answer of link 0 inverted between the return stages and line_tx");
    inverted = ~dut.link[0].rd_data;
    force dut.link[0].rd_data = inverted;
    @(negedge dut.clk_ctx);
    release dut.link[0].rd_data;
end

// +restart_gap=<n> repeats link 0's first start command n cycles after it
// reached line_tx, with the same start, while the start word's fetch is on
// its way. line_tx must drop that fetch, fetch the word again and start at
// the same time. The repeat is forced onto line_tx's command input for one
// edge, with the command it holds.
initial begin
    int              gap;
    fh_pkg::tx_ctl_t held;
    gap = int'(plus_int("restart_gap", 0));
    if (gap > 0) begin
        wait (dut.rst_ctx_n === 1'b1);
        do @(negedge dut.clk_ctx);
        while (dut.link[0].line_tx.command_start !== 1'b1);
        held = dut.link[0].line_tx.command;
        repeat (gap - 1) @(negedge dut.clk_ctx);
        tb_note($sformatf("start command of link 0 repeated %0d cycles after it", gap));
        force dut.link[0].line_tx.ctl = held;
        force dut.link[0].line_tx.ctl_valid = 1'b1;
        @(negedge dut.clk_ctx);
        release dut.link[0].line_tx.ctl_valid;
        release dut.link[0].line_tx.ctl;
    end
end

// +start_due_early holds back link 0's first start command at line_tx's
// input and hands it over once its start time is 270 tu (13.5 cycles) away,
// so the start is due three or four cycles before it may play. The loop
// always leads its start by 64 words, so no configuration gets there. The
// start must then wait for its start word and play exactly START_EARLIEST
// cycles after the command, a few UI late.
localparam int START_EARLIEST = 13;

initial if (plus_flag("start_due_early")) begin
    fh_pkg::tx_ctl_t held;
    int              cycles;
    wait (dut.rst_ctx_n === 1'b1);
    do @(negedge dut.clk_ctx);
    while (!(dut.link[0].line_tx.ctl_valid === 1'b1 && dut.link[0].line_tx.ctl.cmd == fh_pkg::TX_START));
    held = dut.link[0].line_tx.ctl;
    force dut.link[0].line_tx.ctl_valid = 1'b0;
    @(negedge dut.clk_ctx);
    release dut.link[0].line_tx.ctl_valid;

    while ($signed(held.start_time - dut.link[0].line_tx.local_time) > 270) @(negedge dut.clk_ctx);
    tb_note($sformatf("start command of link 0 handed over %0d tu before its start time",
                      $signed(held.start_time - dut.link[0].line_tx.local_time)));
    // A released input keeps its forced value until its driver changes, so
    // the valid is forced low for a cycle before it is released.
    force dut.link[0].line_tx.ctl = held;
    force dut.link[0].line_tx.ctl_valid = 1'b1;
    @(negedge dut.clk_ctx);
    force dut.link[0].line_tx.ctl_valid = 1'b0;
    cycles = 0;
    @(negedge dut.clk_ctx);
    cycles++;
    release dut.link[0].line_tx.ctl_valid;
    release dut.link[0].line_tx.ctl;

    while (dut.link[0].line_tx.start_window !== 1'b1 && cycles < 4 * START_EARLIEST) begin
        @(negedge dut.clk_ctx);
        cycles++;
    end
    tb_check(cycles == START_EARLIEST, "line_tx.start_age",
             $sformatf("link 0 started %0d cycles after a command already due, %0d expected", cycles, START_EARLIEST));
end

// One check for the starts and one for the answers, over all links. A case
// in which no link starts has nothing to check, and says so.
task automatic fetch_final();
    int unsigned starts = 0;
    int unsigned missing = 0;
    int unsigned takes = 0;
    int unsigned foreign = 0;
    for (int i = 0; i < LINKS; i++) begin
        starts += fetch_starts[i];
        missing += fetch_starts_missing[i];
        takes += fetch_takes[i];
        foreign += fetch_takes_foreign[i];
    end
    if (starts == 0) begin
        tb_note("line_tx.start_word not checked: no link started in this case");
    end else begin
        tb_check(missing == 0, "line_tx.start_word",
                 $sformatf("%0d starts, %0d without their own start word, the closest %0d cycles after its command and %0d after its take, %0d commands with a fetch in flight%s",
                           starts, missing, fetch_closest_command, fetch_closest_start, fetch_dropped_in_flight,
                           missing > 0 ? {", first ", fetch_first_missing} : ""));
    end
    if (takes == 0) begin
        tb_note("line_tx.own_answer not checked: no word was taken in this case");
    end else begin
        tb_check(foreign == 0, "line_tx.own_answer",
                 $sformatf("%0d words taken, %0d not the answer to their own request, %0d resets with a request or answer on its way%s",
                           takes, foreign, fetch_reset_in_flight,
                           foreign > 0 ? {", first ", fetch_first_foreign} : ""));
    end
endtask

`else

task automatic fetch_final();
endtask

`endif
