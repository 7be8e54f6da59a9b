// Fronthaul mapper card, top level.
// The top holds everything that is tied to the device: the I/O cells, the
// three PLLs with their edge clocks and dividers, one reset bridge per clock
// domain and the start-up of the gearing. The units hang off these clocks as
// one instance per link, the aggregate units, the host port and image control.
// Unused outputs of the primitives and units are left as empty connections.
/* verilator lint_off PINCONNECTEMPTY */
module fh_top #(
    // core time at reset; a testbench presets it just below the wrap
    parameter logic [31:0] TIME_INIT = '0,
    // Client data delay loaded at reset, in taps. It should match the
    // forwarded clock's insertion on the primary network, a bring-up figure.
    parameter int RX_DELAY_PRESET = 100,
    // card and network loopback logic, left out of a build with 0
    parameter bit LOOPBACK = 1'b1
) (
    input  logic       clk_core_in,
    input  logic       clk_host_in,
    input  logic       board_rst_n,

    input  logic [7:0] rx_clk,
    input  logic [7:0] rx_data,
    output logic [7:0] tx_data,

    input  logic       arx_clk,
    input  logic [4:0] arx_data,
    output logic       atx_clk,
    output logic [4:0] atx_data,

    input  logic       qspi_sck,
    input  logic       qspi_cs_n,
    inout  wire  [3:0] qspi_io,
    output logic       host_irq_n,

    output logic       reload_n,
    output logic       flash_cs_n,
    inout  wire  [3:0] flash_io
);

    import fh_pkg::*;

    // Receive PLL phase of CLKOS against the forwarded clock at configuration,
    // in steps of 1/8 VCO cycle (15 degrees at 720 MHz). 6 steps put the
    // sample 90 degrees into the 480 Mb/s bit before any insertion delay, and
    // phase_search moves it from there.
    localparam int ARX_FPHASE = 6;

    localparam int GEAR_ARX = 0;
    localparam int GEAR_ATX = 1;
    localparam int GEAR_CTX = 2;
    localparam int GEARS    = 3;

    // Clocks
    logic clk_core;
    logic clk_host;
    logic clk_arx;
    logic clk_atx;
    logic clk_ctx;
    logic eclk_arx;
    logic eclk_atx;
    logic eclk_ctx;
    logic [GEARS-1:0] pll_clk;
    logic [GEARS-1:0] pll_lock;
    logic arx_pll_feedback;
    logic arx_phase_sel1;
    logic arx_phase_sel0;
    logic arx_phase_dir;
    logic arx_phase_step;
    logic atx_pll_feedback;
    logic ctx_pll_feedback;

    assign clk_core = clk_core_in;
    assign clk_host = clk_host_in;

    // Resets, one bridge output for each group of loads
    logic rst_core_n;
    logic rst_host_n;
    logic rst_host_regs_n;
    logic rst_image_n;
    logic rst_arx_n;
    logic [LANES-1:0] rst_arx_lane_n;
    logic rst_atx_n;
    logic rst_atx_fifo_n;
    logic rst_ctx_n;
    logic rst_ctx_copy_n;
    logic [LINKS-1:0] rst_rx_n;
    logic [LINKS-1:0] rst_rx_time_n;
    logic [LINKS-1:0] rst_rx_mapper_n;

    // The core reset reaches some 14,000 flops, so it runs on a primary
    // network of its own (flow/global_routes.py)
    reset_global core_reset (.clk(clk_core), .arst_n(board_rst_n), .rst_n(rst_core_n));
    reset_sync #(.OUTPUTS(3)) host_reset (
        .clk(clk_host), .arst_n(board_rst_n), .rst_n({rst_image_n, rst_host_regs_n, rst_host_n})
    );

    // Configuration from the host registers
    logic                     agg_tx_enable;
    logic                     agg_rx_enable;
    link_cfg_t [LINKS-1:0]    link_cfg;
    loop_cfg_t                loop_cfg;

    // PLLs, all at 720 MHz VCO. The transmit PLLs take 75 MHz x 16/5 and the
    // receive PLL takes the 240 MHz forwarded clock at 1:1. Feedback is
    // internal, so no output has to reach the fabric.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2), .CLKOS_FPHASE(ARX_FPHASE),
        .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("ENABLED")
    ) arx_pll (
        .CLKI(arx_clk), .CLKFB(arx_pll_feedback), .CLKINTFB(arx_pll_feedback),
        .PHASESEL1(arx_phase_sel1), .PHASESEL0(arx_phase_sel0), .PHASEDIR(arx_phase_dir),
        .PHASESTEP(arx_phase_step), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(), .CLKOS(pll_clk[GEAR_ARX]), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_lock[GEAR_ARX]), .INTLOCK(), .REFCLK()
    );

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(16), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) atx_pll (
        .CLKI(clk_core), .CLKFB(atx_pll_feedback), .CLKINTFB(atx_pll_feedback),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_clk[GEAR_ATX]), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_lock[GEAR_ATX]), .INTLOCK(), .REFCLK()
    );

    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(16), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) ctx_pll (
        .CLKI(clk_core), .CLKFB(ctx_pll_feedback), .CLKINTFB(ctx_pll_feedback),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_clk[GEAR_CTX]), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_lock[GEAR_CTX]), .INTLOCK(), .REFCLK()
    );

    // Edge clocks and dividers. Both aggregate gearings share bank 3 and the
    // right side's two CLKDIVF, client transmit takes bank 6 and the left
    // CLKDIV0. nextpnr's packer chooses which of bank 3's edge clocks each
    // aggregate direction gets and puts its divider on the same index, and it
    // overrides BEL attributes on CLKDIVF, so none are set here.
    logic [GEARS-1:0] eclk_stop;
    logic [GEARS-1:0] gear_reset;
    logic [GEARS-1:0] gear_ready;

    ECLKSYNCB arx_eclk_sync (.ECLKI(pll_clk[GEAR_ARX]), .STOP(eclk_stop[GEAR_ARX]), .ECLKO(eclk_arx));
    ECLKSYNCB atx_eclk_sync (.ECLKI(pll_clk[GEAR_ATX]), .STOP(eclk_stop[GEAR_ATX]), .ECLKO(eclk_atx));
    ECLKSYNCB ctx_eclk_sync (.ECLKI(pll_clk[GEAR_CTX]), .STOP(eclk_stop[GEAR_CTX]), .ECLKO(eclk_ctx));

    CLKDIVF #(.DIV("2.0")) arx_divider (
        .CLKI(eclk_arx), .RST(gear_reset[GEAR_ARX]), .ALIGNWD(1'b0), .CDIVX(clk_arx)
    );
    CLKDIVF #(.DIV("2.0")) atx_divider (
        .CLKI(eclk_atx), .RST(gear_reset[GEAR_ATX]), .ALIGNWD(1'b0), .CDIVX(clk_atx)
    );
    CLKDIVF #(.DIV("2.0")) ctx_divider (
        .CLKI(eclk_ctx), .RST(gear_reset[GEAR_CTX]), .ALIGNWD(1'b0), .CDIVX(clk_ctx)
    );

    // Client receive delay. LOADN is low through the board reset and loads
    // RX_DELAY_PRESET. A step then sets DIRECTION, raises MOVE two cycles
    // later for four cycles, and the delay moves one tap on the falling edge
    // of MOVE, which is when the tap count changes. The host's value is
    // added to the preset modulo 128, so every tap of the line can be reached
    // whatever the preset.
    localparam logic DELAY_MORE = 1'b0;
    localparam logic DELAY_LESS = 1'b1;
    localparam logic [6:0] RX_DELAY_LOAD = 7'(RX_DELAY_PRESET);

    logic [LINKS-1:0][6:0] rx_delay_taps;
    logic [LINKS-1:0][6:0] rx_delay_applied;
    logic [LINKS-1:0]      rx_delay_moving;
    logic                  rx_delay_load_n;
    logic [LINKS-1:0]      rx_delay_move;
    logic [LINKS-1:0]      rx_delay_direction;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) rx_delay_load_n <= 1'b0;
        else             rx_delay_load_n <= 1'b1;
    end

    for (genvar i = 0; i < LINKS; i++) begin : rx_delay_control
        logic [6:0] wanted;
        logic [6:0] taps;
        logic       stepping;
        logic [2:0] step_cycle;
        logic       move;
        logic       direction;

        assign wanted = RX_DELAY_LOAD + rx_delay_taps[i];

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                taps       <= RX_DELAY_LOAD;
                stepping   <= 1'b0;
                step_cycle <= '0;
                move       <= 1'b0;
                direction  <= DELAY_MORE;
            end else begin
                step_cycle <= step_cycle + 3'd1;

                if (!stepping || &step_cycle) begin
                    step_cycle <= '0;
                    stepping   <= rx_delay_load_n && wanted != taps;
                    if (wanted != taps) direction <= wanted > taps ? DELAY_MORE : DELAY_LESS;
                end

                if (stepping && step_cycle == 3'd1) move <= 1'b1;

                if (stepping && step_cycle == 3'd5) begin
                    move <= 1'b0;
                    taps <= direction == DELAY_MORE ? taps + 7'd1 : taps - 7'd1;
                end
            end
        end

        assign rx_delay_move[i]      = move;
        assign rx_delay_direction[i] = direction;
        assign rx_delay_applied[i]   = taps - RX_DELAY_LOAD;
        assign rx_delay_moving[i]    = stepping || wanted != taps;
    end

    // Clock activity in clk_core
    logic [LINKS-1:0] rx_alive;
    logic             arx_alive;

    for (genvar i = 0; i < LINKS; i++) begin : rx_monitor
        clock_monitor monitor (.clk_monitored(rx_clk[i]), .clk_core(clk_core), .rst_core_n(rst_core_n), .alive(rx_alive[i]));
    end

    clock_monitor arx_monitor (.clk_monitored(clk_arx), .clk_core(clk_core), .rst_core_n(rst_core_n), .alive(arx_alive));

    // The forwarded clock itself, for the host. At 240 MHz it takes one more
    // divider bit than the 120 MHz clocks for clk_core to see every toggle.
    logic agg_clock_present;

    clock_monitor #(.DIVIDER_BITS(4)) arx_pin_monitor (
        .clk_monitored(arx_clk), .clk_core(clk_core), .rst_core_n(rst_core_n), .alive(agg_clock_present)
    );

    // Gearing start-up. After lock, the edge clock is stopped, the divider
    // and the X2 cells leave reset together, and the edge clock restarts, so
    // every divider and DDR cell of a gearing starts on the same ECLK edge.
    // The receive side also waits for the aggregate receive enable and for
    // clk_arx to be seen running, and starts over when either goes away.
    typedef enum logic [2:0] {
        GEAR_HOLD,
        GEAR_SETTLE,
        GEAR_STOP,
        GEAR_RELEASE,
        GEAR_START,
        GEAR_RUN
    } gear_state_t;

    logic [GEARS-1:0] pll_lock_core;
    logic [GEARS-1:0] gear_wanted;
    logic [GEARS-1:0] gear_clock_seen;

    sync_bit #(.WIDTH(GEARS)) lock_sync (.clk(clk_core), .rst_n(rst_core_n), .d(pll_lock), .q(pll_lock_core));

    assign gear_wanted     = {1'b1, 1'b1, agg_rx_enable};
    assign gear_clock_seen = {1'b1, 1'b1, arx_alive};

    for (genvar g = 0; g < GEARS; g++) begin : gear_start
        gear_state_t state;
        logic [7:0]  wait_count;
        logic        stop;
        logic        divider_reset;
        logic        ready;

        assign eclk_stop[g]  = stop;
        assign gear_reset[g] = divider_reset;
        assign gear_ready[g] = ready;

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) begin
                state         <= GEAR_HOLD;
                wait_count    <= '0;
                stop          <= 1'b0;
                divider_reset <= 1'b1;
                ready         <= 1'b0;
            end else if (!pll_lock_core[g] || !gear_wanted[g]) begin
                state         <= GEAR_HOLD;
                wait_count    <= '0;
                stop          <= 1'b0;
                divider_reset <= 1'b1;
                ready         <= 1'b0;
            end else begin
                wait_count <= wait_count + 8'd1;
                unique case (state)
                    GEAR_HOLD: begin
                        state      <= GEAR_SETTLE;
                        wait_count <= '0;
                    end

                    GEAR_SETTLE: if (&wait_count) begin
                        state        <= GEAR_STOP;
                        wait_count   <= '0;
                        stop         <= 1'b1;
                    end

                    GEAR_STOP: if (wait_count == 8'd7) begin
                        state         <= GEAR_RELEASE;
                        wait_count    <= '0;
                        divider_reset <= 1'b0;
                    end

                    GEAR_RELEASE: if (wait_count == 8'd7) begin
                        state        <= GEAR_START;
                        wait_count   <= '0;
                        stop         <= 1'b0;
                    end

                    GEAR_START: if (wait_count >= 8'd7 && gear_clock_seen[g]) begin
                        state         <= GEAR_RUN;
                        ready         <= 1'b1;
                    end

                    GEAR_RUN: begin
                        wait_count <= '0;
                        if (!gear_clock_seen[g]) begin
                            state         <= GEAR_HOLD;
                            divider_reset <= 1'b1;
                            ready         <= 1'b0;
                        end
                    end

                    default: state <= GEAR_HOLD;
                endcase
            end
        end
    end

    // Commanded resets. The hold from host_regs is registered here before it
    // reaches an asynchronous reset, so that no glitch of its counter can
    // assert or release a domain.
    localparam int HOLD_ARX = 0;
    localparam int HOLD_ATX = 1;
    localparam int HOLD_CTX = 2;
    localparam int HOLD_RX  = 3;

    logic [HOLD_RX+LINKS-1:0] domain_reset_hold;
    logic [HOLD_RX+LINKS-1:0] domain_in_reset;
    logic [HOLD_RX-1:0]       domain_hold;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) domain_hold <= '0;
        else             domain_hold <= domain_reset_hold[HOLD_RX-1:0];
    end

    reset_sync #(.OUTPUTS(LANES + 1)) arx_reset (
        .clk(clk_arx), .arst_n(board_rst_n & gear_ready[GEAR_ARX] & !domain_hold[HOLD_ARX]),
        .rst_n({rst_arx_lane_n, rst_arx_n})
    );
    reset_sync #(.OUTPUTS(2)) atx_reset (
        .clk(clk_atx), .arst_n(board_rst_n & gear_ready[GEAR_ATX] & !domain_hold[HOLD_ATX]),
        .rst_n({rst_atx_fifo_n, rst_atx_n})
    );
    logic ctx_reset_source_n;

    assign ctx_reset_source_n = board_rst_n & gear_ready[GEAR_CTX] & !domain_hold[HOLD_CTX];

    reset_sync #(.OUTPUTS(2)) ctx_reset (.clk(clk_ctx), .arst_n(ctx_reset_source_n), .rst_n({rst_ctx_copy_n, rst_ctx_n}));

    // Client receive resets, held while a link is disabled or in network
    // loopback, its clock is gone or the host holds it
    logic [LINKS-1:0] rx_run;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rx_run <= '0;
        end else begin
            for (int i = 0; i < LINKS; i++)
                rx_run[i] <= link_cfg[i].enable && rx_alive[i] && !domain_reset_hold[HOLD_RX + i]
                             && !(LOOPBACK && link_cfg[i].loopback == LOOPBACK_NETWORK);
        end
    end

    for (genvar i = 0; i < LINKS; i++) begin : rx_reset
        reset_sync #(.OUTPUTS(3)) bridge (
            .clk(rx_clk[i]), .arst_n(board_rst_n & rx_run[i]),
            .rst_n({rst_rx_mapper_n[i], rst_rx_time_n[i], rst_rx_n[i]})
        );
    end

    // Pattern checker resets, held only by the board reset and the host's
    // hold of the link's receive domain, so a checker runs while its link
    // is disabled
    logic [LINKS-1:0] check_run;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            check_run <= '0;
        end else begin
            for (int i = 0; i < LINKS; i++)
                check_run[i] <= !domain_reset_hold[HOLD_RX + i];
        end
    end

    // Every domain's reset seen in clk_core, from a flop in the domain that
    // its reset clears, so that no reset net is also taken as data. The
    // copies read as in reset while clk_core is, as every domain is then.
    logic [HOLD_RX+LINKS-1:0] domain_up;
    logic [HOLD_RX+LINKS-1:0] domain_running;

    for (genvar d = 0; d < HOLD_RX + LINKS; d++) begin : domain_reset_copy
        logic clk_domain;
        logic rst_domain_n;
        logic up;

        if (d == HOLD_ARX) begin : arx
            assign clk_domain   = clk_arx;
            assign rst_domain_n = rst_arx_n;
        end else if (d == HOLD_ATX) begin : atx
            assign clk_domain   = clk_atx;
            assign rst_domain_n = rst_atx_n;
        end else if (d == HOLD_CTX) begin : ctx
            assign clk_domain   = clk_ctx;
            assign rst_domain_n = rst_ctx_copy_n;
        end else begin : rx
            assign clk_domain   = rx_clk[d - HOLD_RX];
            assign rst_domain_n = rst_rx_n[d - HOLD_RX];
        end

        always_ff @(posedge clk_domain or negedge rst_domain_n) begin
            if (!rst_domain_n) up <= 1'b0;
            else               up <= 1'b1;
        end

        assign domain_up[d] = up;

        sync_bit reset_sync (.clk(clk_core), .rst_n(rst_core_n), .d(domain_up[d]), .q(domain_running[d]));
    end

    assign domain_in_reset = ~domain_running;

    // Time base
    logic [TIME_BITS-1:0] core_time;
    logic [TICK_BITS-1:0] time_gray;
    logic [TIME_BITS-1:0] sample_time;
    logic                 sample_time_valid;

    time_base #(.TIME_INIT(TIME_INIT)) time_base (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .core_time(core_time), .time_gray(time_gray),
        .clk_ctx(clk_ctx), .rst_ctx_n(rst_ctx_n),
        .sample_time(sample_time), .sample_time_valid(sample_time_valid)
    );

    // Loopback modes
    // A change into or out of card loopback restarts the link's demapper and
    // loop as a link enable does, by holding their enable low for 64 cycles.
    // The selects are registers, while the enable and group reach the loop
    // and the master search through gates only, so a link not in loopback
    // sees its settings as early as before. A looped link's stamps are in
    // our own time base, so it runs ungrouped and centers its own D.
    logic [LINKS-1:0]                  card_loop;
    logic [LINKS-1:0]                  card_restart;
    logic [LINKS-1:0][5:0]             card_restart_count;
    logic [LINKS-1:0]                  network_mode;
    logic [LINKS-1:0]                  network_on;
    link_cfg_t [LINKS-1:0]             run_cfg;
    logic                              frames_flowing;
    frame_bus_t                        copy;
    frame_bus_t                        copy_at_links;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            card_loop          <= '0;
            card_restart       <= '0;
            card_restart_count <= '0;
            network_mode       <= '0;
            network_on         <= '0;
        end else begin
            for (int i = 0; i < LINKS; i++) begin
                if (card_loop[i] != (LOOPBACK && link_cfg[i].loopback == LOOPBACK_CARD)) begin
                    card_loop[i]          <= !card_loop[i];
                    card_restart[i]       <= 1'b1;
                    card_restart_count[i] <= '0;
                end else if (card_restart[i]) begin
                    card_restart_count[i] <= card_restart_count[i] + 6'd1;
                    if (&card_restart_count[i]) card_restart[i] <= 1'b0;
                end

                network_mode[i] <= LOOPBACK && link_cfg[i].loopback == LOOPBACK_NETWORK;
                network_on[i]   <= LOOPBACK && link_cfg[i].loopback == LOOPBACK_NETWORK && link_cfg[i].enable;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < LINKS; i++) begin
            run_cfg[i] = link_cfg[i];
            if (card_restart[i]) run_cfg[i].enable = 1'b0;
            if (card_loop[i]) begin
                run_cfg[i].group      = 2'd0;
                run_cfg[i].d_from_reg = 1'b0;
            end
        end
    end

    // The framer's copy reaches every demapper through the same stages, for
    // frame events and blocks alike. The framer sits by the right edge and
    // the buffers span X22 to X93.
    localparam int COPY_STAGES = 2;

    if (LOOPBACK) begin : copy_route
        register_stages #(.WIDTH($bits(frame_bus_t)), .STAGES(COPY_STAGES)) stages (
            .clk(clk_core), .d(copy), .q(copy_at_links)
        );
    end else begin : no_copy
        assign copy_at_links = '0;
    end

    // Framer and mapper buses
    logic                              frame_start;
    logic [LINKS-1:0][3:0]             plan_cn;
    record_t [LINKS-1:0]               plan_record;
    logic [LINKS-1:0]                  blk_pop;
    logic [LINKS-1:0][63:0]            blk_data;
    logic [LINKS-1:0]                  mapper_overflow;
    logic [LINKS-1:0][3:0]             loop_cn;
    record_t [LINKS-1:0]               loop_record;
    logic [LINKS-1:0]                  loop_pop;
    logic [LINKS-1:0][63:0]            loop_data;

    // Block source of each link, mapper or loop FIFO, in front of the
    // framer, so the framer takes one source per link. The select changes
    // only when the framer allows it, between frames.
    logic                              switch_source;
    logic [LINKS-1:0]                  source_loop;
    logic [LINKS-1:0][3:0]             framer_cn;
    record_t [LINKS-1:0]               framer_record;
    logic [LINKS-1:0]                  framer_pop;
    logic [LINKS-1:0][63:0]            framer_data;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)        source_loop <= '0;
        else if (switch_source) source_loop <= network_on;
    end

    always_comb begin
        for (int i = 0; i < LINKS; i++) begin
            framer_cn[i]     = source_loop[i] ? loop_cn[i] : plan_cn[i];
            framer_record[i] = source_loop[i] ? loop_record[i] : plan_record[i];
            framer_data[i]   = source_loop[i] ? loop_data[i] : blk_data[i];
            blk_pop[i]       = framer_pop[i] && !source_loop[i];
            loop_pop[i]      = framer_pop[i] && source_loop[i];
        end
    end

    // Deframer broadcast bus
    logic                              frame_valid;
    logic                              frame_ok;
    logic [FRAME_NUM_BITS-1:0]         rx_frame_number;
    logic [LINKS-1:0][3:0]             frame_cn;
    record_t                           frame_record;
    logic                              slot_valid;
    logic [2:0]                        slot_client;
    logic [3:0]                        slot_number;
    logic [1:0]                        slot_header;
    logic [63:0]                       slot_data;
    logic                              agg_up;
    logic                              crc_error;
    logic [LANES-1:0]                  bip_error;

    // Per-link status toward the registers
    link_status_t [LINKS-1:0]          link_status;
    link_events_t [LINKS-1:0]          link_events;

    // Group master selection, registered because D and F move slowly
    logic [LINKS-1:0]                  is_master;
    logic [LINKS-1:0][TIME_BITS-1:0]   d_out;
    logic [LINKS-1:0]                  d_valid;
    logic [LINKS-1:0][31:0]            freq_out;
    logic [LINKS-1:0][TIME_BITS-1:0]   group_d;
    logic [LINKS-1:0]                  group_d_valid;
    logic [LINKS-1:0][31:0]            group_freq;
    logic [LINKS-1:0]                  freq_tracked;
    logic [LINKS-1:0]                  group_tracked;

    function automatic int group_master(input link_cfg_t [LINKS-1:0] cfg, input int index);
        int master = index;
        if (cfg[index].group != 2'd0) begin
            for (int j = LINKS - 1; j >= 0; j--) begin
                if (cfg[j].enable && cfg[j].group == cfg[index].group) master = j;
            end
        end
        return master;
    endfunction

    // The master search runs through every link's settings, so its result is
    // registered before it selects the master's D. A new setting reaches the
    // members one cycle later.
    logic [LINKS-1:0][2:0]             master_of;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            for (int i = 0; i < LINKS; i++) master_of[i] <= 3'(i);
            is_master     <= '1;
            group_d_valid <= '0;
            group_tracked <= '0;
        end else begin
            for (int i = 0; i < LINKS; i++) begin
                master_of[i]     <= 3'(group_master(run_cfg, i));
                is_master[i]     <= master_of[i] == 3'(i);
                group_d_valid[i] <= d_valid[master_of[i]];
                group_tracked[i] <= freq_tracked[master_of[i]];
            end
        end
    end

    // the master's D and F, copied every cycle, also while the reset is held
    always_ff @(posedge clk_core) begin
        for (int i = 0; i < LINKS; i++) begin
            group_d[i]    <= d_out[master_of[i]];
            group_freq[i] <= freq_out[master_of[i]];
        end
    end

    // Test pattern settings and checker counts
    logic [LINKS-1:0]       pattern_on;
    logic [LINKS-1:0]       pattern_seven;
    logic [LINKS-1:0]       pattern_insert;
    logic [LINKS-1:0]       check_seven;
    logic [LINKS-1:0]       pattern_snapshot;
    logic [LINKS-1:0]       check_locked;
    logic [LINKS-1:0]       check_toggle;
    logic [LINKS-1:0][7:0]  check_report;
    logic [LINKS-1:0]       check_lock;
    logic [2:0]             pattern_read_link;
    logic                   pattern_snapshot_done;
    logic                   pattern_read_valid;
    logic                   pattern_read_lost;
    logic [15:0]            pattern_read_errors;
    logic [31:0]            pattern_read_bits;

    // Client links
    for (genvar i = 0; i < LINKS; i++) begin : link
        logic                 rx_delayed;
        logic [1:0]           rx_bits;
        logic                 word_valid;
        logic [63:0]          word_data;
        logic [SEQ_BITS-1:0]  word_seq;
        logic                 stamp_toggle;
        stamp_t               stamp;

        // Kept apart from the other links' copies so that each sits next to
        // its own line_rx and the spread of the routed delays stays small.
        // The keep on the process as well as the variable stops Yosys from
        // merging the eight identical registers into one.
        (* keep *) logic [TICK_BITS-1:0] time_gray_copy;

        logic                 rec_valid;
        record_t              rec;
        logic                 aligned;
        logic [SEQ_BITS-1:0]  wr_seq;
        logic [15:0]          fill;
        logic                 seq_slip;
        logic                 header_error;
        logic                 client_idle;
        logic                 tap_valid;
        logic [SEQ_BITS-1:0]  tap_seq;
        logic [63:0]          tap_data;
        logic [9:0]           loop_fill;
        logic                 loop_drop;
        logic [9:0]           loop_drop_words;
        logic                 rd_en;
        logic [SEQ_BITS-1:0]  rd_seq;
        logic                 rd_valid;
        logic [63:0]          rd_data;
        logic                 rd_hit;
        logic                 buffer_rd_en;
        logic [SEQ_BITS-1:0]  buffer_rd_seq;
        logic                 buffer_rd_valid;
        logic [63:0]          buffer_rd_data;
        logic                 buffer_rd_hit;
        link_status_t         loop_status;
        logic                 holdover_event;
        logic                 recenter_event;
        logic                 group_alarm;
        logic                 tx_ctl_valid;
        tx_ctl_t              tx_ctl;
        logic                 meas_req_valid;
        meas_req_t            meas_req;
        logic                 meas_valid;
        meas_t                meas;
        logic [3:0]           tx_samples;
        logic                 underrun;
        logic                 underrun_toggle;
        logic                 underrun_seen;
        logic                 underrun_last;

        // capture
        DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_PRESET)) rx_delay (
            .A(rx_data[i]), .LOADN(rx_delay_load_n), .MOVE(rx_delay_move[i]),
            .DIRECTION(rx_delay_direction[i]), .Z(rx_delayed), .CFLAG()
        );

        IDDRX1F rx_ddr (
            .D(rx_delayed), .SCLK(rx_clk[i]), .RST(1'b0), .Q0(rx_bits[1]), .Q1(rx_bits[0])
        );

        (* keep *)
        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) time_gray_copy <= '0;
            else             time_gray_copy <= time_gray;
        end

        line_rx #(.LINK(i)) line_rx (
            .clk_rx(rx_clk[i]), .rst_rx_n(rst_rx_n[i]), .rst_time_n(rst_rx_time_n[i]),
            .rx_bits(rx_bits), .time_gray(time_gray_copy),
            .word_valid(word_valid), .word_data(word_data), .word_seq(word_seq),
            .stamp_toggle(stamp_toggle), .stamp(stamp),
            .check_arst_n(board_rst_n & check_run[i]), .check_seven(check_seven[i]),
            .check_locked(check_lock[i]), .check_toggle(check_toggle[i]), .check_report(check_report[i])
        );

        client_mapper #(.LINK(i)) client_mapper (
            .clk_rx(rx_clk[i]), .rst_rx_n(rst_rx_mapper_n[i]),
            .word_valid(word_valid), .word_data(word_data), .word_seq(word_seq),
            .stamp_toggle(stamp_toggle), .stamp(stamp),
            .clk_core(clk_core), .rst_core_n(rst_core_n),
            .enable(link_cfg[i].enable),
            .frame_start(frame_start),
            .plan_cn(plan_cn[i]), .plan_record(plan_record[i]),
            .blk_pop(blk_pop[i]), .blk_data(blk_data[i]),
            .fifo_fill(), .overflow(mapper_overflow[i])
        );

        // Each link's clk_ctx logic takes its reset from a bridge of its own.
        // One bridge for all eight outputs put its release on an 8.8 ns
        // route across the die, longer than the clk_ctx period. It stays
        // active low, because the loop samples it into clk_core.
        logic link_rst_ctx_n;

        reset_sync #(.ACTIVE_LOW(1'b1)) ctx_link_reset (.clk(clk_ctx), .arst_n(ctx_reset_source_n), .rst_n(link_rst_ctx_n));

        // return path
        client_demapper #(.LINK(i), .LOOPBACK(LOOPBACK)) client_demapper (
            .clk_core(clk_core), .rst_core_n(rst_core_n),
            .enable(run_cfg[i].enable), .agg_up(agg_up),
            .card_loop(card_loop[i]), .frames_flowing(frames_flowing), .copy(copy_at_links),
            .frame_valid(frame_valid), .frame_ok(frame_ok), .frame_number(rx_frame_number),
            .frame_cn(frame_cn), .frame_record(frame_record),
            .slot_valid(slot_valid), .slot_client(slot_client), .slot_number(slot_number),
            .slot_header(slot_header), .slot_data(slot_data),
            .rec_valid(rec_valid), .rec(rec), .aligned(aligned),
            .wr_seq(wr_seq), .fill(fill),
            .seq_slip(seq_slip), .header_error(header_error), .client_idle(client_idle),
            .tap_valid(tap_valid), .tap_seq(tap_seq), .tap_data(tap_data),
            .clk_ctx(clk_ctx), .rst_ctx_n(link_rst_ctx_n),
            .rd_en(buffer_rd_en), .rd_seq(buffer_rd_seq),
            .rd_valid(buffer_rd_valid), .rd_data(buffer_rd_data), .rd_hit(buffer_rd_hit)
        );

        // The buffer's block RAMs sit where the floorplan puts them and
        // line_tx beside its pin, so reads go both ways through plain stages.
        register_stages #(.WIDTH(1 + SEQ_BITS), .STAGES(READ_REQUEST_STAGES)) read_request (
            .clk(clk_ctx), .d({rd_en, rd_seq}), .q({buffer_rd_en, buffer_rd_seq})
        );

        register_stages #(.WIDTH(2 + 64), .STAGES(READ_RETURN_STAGES)) read_return (
            .clk(clk_ctx),
            .d({buffer_rd_valid, buffer_rd_hit, buffer_rd_data}),
            .q({rd_valid, rd_hit, rd_data})
        );

        clock_recovery #(.LINK(i)) clock_recovery (
            .clk_core(clk_core), .rst_core_n(rst_core_n),
            .cfg(run_cfg[i]), .loop_cfg(loop_cfg),
            .core_time(core_time), .agg_up(card_loop[i] ? frames_flowing : agg_up),
            .rec_valid(rec_valid), .client_idle(client_idle), .rec(rec),
            .wr_seq(wr_seq), .fill(fill),
            .is_master(is_master[i]),
            .group_d(group_d[i]), .group_d_valid(group_d_valid[i]), .group_freq(group_freq[i]),
            .group_tracked(group_tracked[i]),
            .d_out(d_out[i]), .d_valid(d_valid[i]), .freq_out(freq_out[i]), .freq_tracked(freq_tracked[i]),
            .status(loop_status),
            .holdover_event(holdover_event), .recenter_event(recenter_event), .group_alarm(group_alarm),
            .clk_ctx(clk_ctx), .rst_ctx_n(link_rst_ctx_n),
            .tx_ctl_valid(tx_ctl_valid), .tx_ctl(tx_ctl),
            .meas_req_valid(meas_req_valid), .meas_req(meas_req),
            .meas_valid(meas_valid), .meas(meas)
        );

        line_tx #(.LINK(i)) line_tx (
            .clk_ctx(clk_ctx), .rst_ctx_n(link_rst_ctx_n),
            .sample_time(sample_time),
            .ctl_valid(tx_ctl_valid), .ctl(tx_ctl),
            .meas_req_valid(meas_req_valid), .meas_req(meas_req),
            .meas_valid(meas_valid), .meas(meas),
            .rd_en(rd_en), .rd_seq(rd_seq),
            .rd_valid(rd_valid), .rd_data(rd_data), .rd_hit(rd_hit),
            .pattern_enable(pattern_on[i]), .pattern_seven(pattern_seven[i]), .pattern_insert(pattern_insert[i]),
            .tx_samples(tx_samples), .running(), .underrun(underrun)
        );

        ODDRX2F tx_ddr (
            .D0(tx_samples[3]), .D1(tx_samples[2]), .D2(tx_samples[1]), .D3(tx_samples[0]),
            .SCLK(clk_ctx), .ECLK(eclk_ctx), .RST(gear_reset[GEAR_CTX]), .Q(tx_data[i])
        );

        // underrun pulses cross to clk_core as a toggle
        always_ff @(posedge clk_ctx or negedge link_rst_ctx_n) begin
            if (!link_rst_ctx_n) underrun_toggle <= 1'b0;
            else if (underrun) underrun_toggle <= ~underrun_toggle;
        end

        sync_bit underrun_sync (.clk(clk_core), .rst_n(rst_core_n), .d(underrun_toggle), .q(underrun_seen));

        always_ff @(posedge clk_core or negedge rst_core_n) begin
            if (!rst_core_n) underrun_last <= 1'b0;
            else             underrun_last <= underrun_seen;
        end

        // network loopback, fed with every word the demapper writes
        if (LOOPBACK) begin : network
            network_loop #(.LINK(i)) network_loop (
                .clk_core(clk_core), .rst_core_n(rst_core_n), .on(network_on[i]),
                .word_valid(tap_valid), .word_seq(tap_seq), .word_data(tap_data),
                .rec_valid(rec_valid), .rec(rec),
                .frame_start(frame_start), .plan_cn(loop_cn[i]), .plan_record(loop_record[i]),
                .blk_pop(loop_pop[i]), .blk_data(loop_data[i]),
                .fill(loop_fill), .drop_valid(loop_drop), .drop_words(loop_drop_words)
            );
        end else begin : no_network
            assign loop_cn[i]      = '0;
            assign loop_record[i]  = '0;
            assign loop_data[i]    = '0;
            assign loop_fill       = '0;
            assign loop_drop       = 1'b0;
            assign loop_drop_words = '0;
        end

        // status and events
        link_status_t status_word;
        link_events_t event_word;

        always_comb begin
            status_word         = loop_status;
            status_word.los     = !rx_alive[i];
            status_word.aligned = aligned;
            status_word.fill    = fill;
            status_word.card_loop    = card_loop[i] && !card_restart[i];
            status_word.network_loop = network_mode[i];
            status_word.loop_fill    = network_mode[i] ? loop_fill : 10'd0;

            event_word.fifo_overflow = mapper_overflow[i];
            event_word.holdover      = holdover_event;
            event_word.recenter      = recenter_event;
            event_word.underrun      = underrun_seen != underrun_last;
            event_word.seq_slip      = seq_slip;
            event_word.header_error  = header_error;
            event_word.group_alarm   = group_alarm;
            event_word.loop_drop       = loop_drop;
            event_word.loop_drop_words = loop_drop_words;
        end

        assign link_status[i] = status_word;
        assign link_events[i] = event_word;
    end

    // Aggregate transmit
    logic [LANES-1:0][3:0] lane_tx_bits;

    agg_framer #(.LOOPBACK(LOOPBACK)) agg_framer (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .enable(agg_tx_enable),
        .frame_start(frame_start), .frame_number(),
        .plan_cn(framer_cn), .plan_record(framer_record),
        .blk_pop(framer_pop), .blk_data(framer_data), .switch_source(switch_source),
        .copy(copy), .frames_flowing(frames_flowing),
        .clk_atx(clk_atx), .rst_atx_n(rst_atx_n), .rst_atx_fifo_n(rst_atx_fifo_n),
        .lane_tx_bits(lane_tx_bits)
    );

    for (genvar l = 0; l < LANES; l++) begin : atx_lane
        ODDRX2F ddr (
            .D0(lane_tx_bits[l][3]), .D1(lane_tx_bits[l][2]), .D2(lane_tx_bits[l][1]), .D3(lane_tx_bits[l][0]),
            .SCLK(clk_atx), .ECLK(eclk_atx), .RST(gear_reset[GEAR_ATX]), .Q(atx_data[l])
        );
    end

    // Forwarded clock, 1010 on the same gearing so its edges line up with
    // the data transitions
    ODDRX2F atx_clock_ddr (
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
        .SCLK(clk_atx), .ECLK(eclk_atx), .RST(gear_reset[GEAR_ATX]), .Q(atx_clk)
    );

    // Aggregate receive
    logic [LANES-1:0]        lane_blk_valid;
    logic [LANES-1:0][65:0]  lane_blk;
    logic [LANES-1:0]        lane_block_lock;
    logic                    deskew_blk_valid;
    logic [65:0]             deskew_blk;
    logic [6:0]              deskew_blk_index;
    logic                    deskew_aligned;
    logic [LANES-1:0]        lane_frame_lock;
    logic [LANES-1:0]        lane_block_lock_core;
    logic [LANES-1:0]        lane_rehunt;

    for (genvar l = 0; l < LANES; l++) begin : arx_lane
        logic       rx_delayed;
        logic [3:0] rx_bits;

        // No data delay. A predefined mode would add nothing either, because
        // nextpnr writes DEL_VALUE whatever the mode, and phase_search finds
        // the sampling point.
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(arx_data[l]), .Z(rx_delayed));

        IDDRX2F ddr (
            .D(rx_delayed), .SCLK(clk_arx), .ECLK(eclk_arx), .RST(gear_reset[GEAR_ARX]), .ALIGNWD(1'b0),
            .Q0(rx_bits[3]), .Q1(rx_bits[2]), .Q2(rx_bits[1]), .Q3(rx_bits[0])
        );

        agg_rx_lane #(.LANE(l)) rx_lane (
            .clk_arx(clk_arx), .rst_arx_n(rst_arx_lane_n[l]),
            .rx_bits(rx_bits), .rehunt_core(lane_rehunt[l]),
            .blk_valid(lane_blk_valid[l]), .blk(lane_blk[l]), .block_lock(lane_block_lock[l])
        );
    end

    lane_deskew lane_deskew (
        .clk_arx(clk_arx), .rst_arx_n(rst_arx_n),
        .lane_blk_valid(lane_blk_valid), .lane_blk(lane_blk), .lane_block_lock(lane_block_lock),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .blk_valid(deskew_blk_valid), .blk(deskew_blk), .blk_index(deskew_blk_index),
        .aligned(deskew_aligned),
        .lane_frame_lock(lane_frame_lock), .lane_block_lock_core(lane_block_lock_core),
        .lane_rehunt(lane_rehunt)
    );

    // Receive phase search. While it runs the deframer sees deskew as not
    // aligned, so the aggregate is down and the loops hold.
    phase_cfg_t    phase_cfg;
    logic          phase_searching;
    phase_status_t phase_status;
    logic          phase_search_failed;

    phase_search phase_search (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .cfg(phase_cfg), .arx_ready(!domain_in_reset[HOLD_ARX]),
        .lane_block_lock(lane_block_lock_core), .agg_up(agg_up),
        .searching(phase_searching), .status(phase_status), .search_failed(phase_search_failed),
        .pll_phase_sel1(arx_phase_sel1), .pll_phase_sel0(arx_phase_sel0),
        .pll_phase_dir(arx_phase_dir), .pll_phase_step(arx_phase_step)
    );

    agg_deframer agg_deframer (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .blk_valid(deskew_blk_valid), .blk(deskew_blk), .blk_index(deskew_blk_index),
        .aligned(deskew_aligned && !phase_searching),
        .frame_valid(frame_valid), .frame_ok(frame_ok), .frame_number(rx_frame_number),
        .frame_cn(frame_cn), .frame_record(frame_record),
        .slot_valid(slot_valid), .slot_client(slot_client), .slot_number(slot_number),
        .slot_header(slot_header), .slot_data(slot_data),
        .agg_up(agg_up), .crc_error(crc_error), .bip_error(bip_error)
    );

    // Global status in clk_core
    logic [14:0] global_status;
    logic        sample_time_valid_core;
    logic        agg_up_last;
    logic        agg_lost;

    sync_bit sample_time_sync (
        .clk(clk_core), .rst_n(rst_core_n), .d(sample_time_valid), .q(sample_time_valid_core)
    );

    assign global_status = {
        sample_time_valid_core,
        lane_frame_lock,
        lane_block_lock_core,
        agg_up,
        pll_lock_core[GEAR_CTX],
        pll_lock_core[GEAR_ARX],
        pll_lock_core[GEAR_ATX]
    };

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) agg_up_last <= 1'b0;
        else             agg_up_last <= agg_up;
    end

    assign agg_lost = agg_up_last && !agg_up;

    // Host port and registers
    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [1:0]  reg_status;
    logic [3:0]  qspi_out;
    logic        qspi_oe;
    logic        img_req;
    logic        img_write;
    logic [7:0]  img_addr;
    logic [31:0] img_wdata;
    logic        img_ack;
    logic [31:0] img_rdata;
    logic [1:0]  img_status;

    // A transaction that was clocked before the board reset ended is ignored
    // to its end, because the port would take its middle for a command. We
    // watch the pins through the reset with flops of our own and let the
    // port see the select and clock only once the select is high or no SCK
    // edge has come under it yet, so a select that falls in the first cycle
    // after the release still counts.
    logic qspi_sck_seen;
    logic qspi_select_seen;
    logic qspi_sck_last;
    /* verilator lint_off PROCASSINIT */
    logic qspi_clocked = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic qspi_armed;

    sync_bit #(.WIDTH(2)) qspi_watch_sync (
        .clk(clk_host), .rst_n(1'b1), .d({qspi_sck, qspi_cs_n}), .q({qspi_sck_seen, qspi_select_seen})
    );

    always_ff @(posedge clk_host) begin
        qspi_sck_last <= qspi_sck_seen;

        if (qspi_select_seen)                    qspi_clocked <= 1'b0;
        else if (qspi_sck_seen && !qspi_sck_last) qspi_clocked <= 1'b1;
    end

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n)                            qspi_armed <= 1'b0;
        else if (qspi_select_seen || !qspi_clocked) qspi_armed <= 1'b1;
    end

    host_port host_port (
        .clk_host(clk_host), .rst_host_n(rst_host_n),
        .qspi_sck(qspi_sck & qspi_armed), .qspi_cs_n(qspi_cs_n | !qspi_armed),
        .qspi_io_in(qspi_io), .qspi_io_out(qspi_out), .qspi_io_oe(qspi_oe),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_status(reg_status)
    );

    for (genvar k = 0; k < 4; k++) begin : qspi_pad
        assign qspi_io[k] = qspi_oe ? qspi_out[k] : 1'bz;
    end

    host_regs #(.LOOPBACK(LOOPBACK)) host_regs (
        .clk_host(clk_host), .rst_host_n(rst_host_regs_n),
        .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_status(reg_status),
        .irq_n(host_irq_n),
        .img_req(img_req), .img_write(img_write), .img_addr(img_addr), .img_wdata(img_wdata),
        .img_ack(img_ack), .img_rdata(img_rdata), .img_status(img_status),
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .agg_tx_enable(agg_tx_enable), .agg_rx_enable(agg_rx_enable),
        .link_cfg(link_cfg), .loop_cfg(loop_cfg),
        .global_status(global_status),
        .link_status(link_status), .link_events(link_events),
        .crc_error(crc_error), .bip_error(bip_error), .agg_lost(agg_lost),
        .frame_start(frame_start), .frame_cn(framer_cn),
        .rx_frame_valid(frame_valid), .rx_frame_ok(frame_ok),
        .lane_block_lock(lane_block_lock_core), .agg_up(agg_up),
        .pll_lock({pll_lock_core[GEAR_CTX], pll_lock_core[GEAR_ARX], pll_lock_core[GEAR_ATX]}),
        .agg_clock_present(agg_clock_present),
        .phase_cfg(phase_cfg), .phase_status(phase_status), .phase_search_failed(phase_search_failed),
        .rx_delay_taps(rx_delay_taps), .rx_delay_applied(rx_delay_applied), .rx_delay_moving(rx_delay_moving),
        .domain_reset_hold(domain_reset_hold), .domain_in_reset(domain_in_reset),
        .pattern_on(pattern_on), .pattern_seven(pattern_seven), .pattern_insert(pattern_insert),
        .check_seven(check_seven), .pattern_snapshot(pattern_snapshot),
        .check_locked(check_locked), .pattern_read_link(pattern_read_link),
        .pattern_snapshot_done(pattern_snapshot_done), .pattern_read_valid(pattern_read_valid),
        .pattern_read_lost(pattern_read_lost),
        .pattern_read_errors(pattern_read_errors), .pattern_read_bits(pattern_read_bits)
    );

    // Pattern checker counts of all links
    pattern_count #(.LINKS(LINKS)) pattern_count (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .check_run(check_run), .check_locked(check_lock),
        .check_toggle(check_toggle), .check_report(check_report),
        .snapshot(pattern_snapshot), .read_link(pattern_read_link),
        .locked(check_locked), .snapshot_done(pattern_snapshot_done), .read_valid(pattern_read_valid),
        .read_lost(pattern_read_lost), .read_errors(pattern_read_errors), .read_bits(pattern_read_bits)
    );

    // Image control and configuration flash
    logic       flash_clock;
    logic [3:0] flash_out;
    logic [3:0] flash_oe;

    image_ctrl image_ctrl (
        .clk_host(clk_host), .rst_host_n(rst_image_n),
        .img_req(img_req), .img_write(img_write), .img_addr(img_addr), .img_wdata(img_wdata),
        .img_ack(img_ack), .img_rdata(img_rdata), .img_status(img_status),
        .flash_clk(flash_clock), .flash_cs_n(flash_cs_n),
        .flash_io_out(flash_out), .flash_io_oe(flash_oe), .flash_io_in(flash_io),
        .reload_n(reload_n)
    );

    // The flash clock leaves on the MCLK pin, which only USRMCLK can drive
    USRMCLK flash_clock_pin (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

    for (genvar k = 0; k < 4; k++) begin : flash_pad
        assign flash_io[k] = flash_oe[k] ? flash_out[k] : 1'bz;
    end

endmodule
