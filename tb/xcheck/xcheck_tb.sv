`timescale 1ns/1fs
// Four-state reset run of fh_top under Icarus. The card comes up from
// power-up with every flop unknown, is configured over QSPI and carries
// traffic through the aggregate loopback. Then each clock domain is reset
// alone in mid-traffic, followed by a board reset. Every probe of
// probes.vh must stay known from the moment its domain is out of reset.
module xcheck_tb;

    // Board clocks
    // They start once the board reset is driven. On the card every flop
    // holds its configuration value before the first clock edge, and the
    // phase search's step generator keeps that value through the board
    // reset on purpose, so an edge while the reset is undriven would fill
    // it with unknowns that no reset clears.
    reg clk_core_in = 1'b0;
    reg clk_host_in = 1'b0;
    reg board_rst_n;

    // With +late_clocks each board clock starts only after the board reset
    // has released, host first, then core, then the looped-back aggregate
    // clock, and each radio 1 us after its link is enabled. With
    // +reverse_order as well the radios start first and the board clocks
    // follow in the reverse order.
    localparam real HOST_START_US = 1.0;
    localparam real CORE_START_US = 5.0;
    localparam real ARX_START_US  = 12.0;

    localparam real REVERSE_RADIO_START_US = 1.0;
    localparam real REVERSE_ARX_START_US   = 2.0;
    localparam real REVERSE_CORE_START_US  = 5.0;
    localparam real REVERSE_HOST_START_US  = 12.0;

    reg late_clocks = 1'b0;
    reg reverse_order = 1'b0;

    initial begin
        late_clocks = $test$plusargs("late_clocks");
        reverse_order = late_clocks && $test$plusargs("reverse_order");
        if (late_clocks) wait (board_rst_n === 1'b1);
        else             wait (board_rst_n === 1'b0);
        fork
            begin
                if (late_clocks) begin
                    #((reverse_order ? REVERSE_CORE_START_US : CORE_START_US) * 1000.0);
                    $display("%t NOTE  clk_core_in starts", $realtime);
                end
                forever #(500.0 / 75.0) clk_core_in = ~clk_core_in;
            end
            begin
                if (late_clocks) begin
                    #((reverse_order ? REVERSE_HOST_START_US : HOST_START_US) * 1000.0);
                    $display("%t NOTE  clk_host_in starts", $realtime);
                end
                forever #(500.0 / 50.0) clk_host_in = ~clk_host_in;
            end
        join
    end

    // Radio sources: 120 MHz forwarded clock, DDR data set up a quarter
    // period after each edge, each link on its own frequency
    wire [7:0] rx_clk;
    wire [7:0] rx_data;
    reg  [7:0] radio_stop = 8'd0;
    reg  [7:0] link_enabled = 8'd0;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : radio
            reg        clock = 1'b0;
            reg        data = 1'b0;
            reg [14:0] lfsr = 15'h7FFF ^ i;
            real       half;

            initial begin
                half = 500.0 / (120.0 * (1.0 + (i * 25.0 - 90.0) * 1.0e-6));
                #(0.37 * i);
                forever begin
                    #(half);
                    clock = radio_stop[i] ? 1'b0 : ~clock;
                end
            end

            always @(clock) begin
                #(half / 2.0);
                lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
                data = lfsr[0];
            end

            initial begin
                #(0.01);
                if (reverse_order) begin
                    radio_stop[i] = 1'b1;
                    wait (board_rst_n === 1'b1);
                    #(REVERSE_RADIO_START_US * 1000.0);
                    radio_stop[i] = 1'b0;
                end else if (late_clocks) begin
                    radio_stop[i] = 1'b1;
                    wait (link_enabled[i]);
                    #(1000.0);
                    radio_stop[i] = 1'b0;
                end
            end

            assign rx_clk[i]  = clock;
            assign rx_data[i] = data;
        end
    endgenerate

    // Card, with the aggregate looped back
    wire [7:0] tx_data;
    wire       atx_clk;
    wire [4:0] atx_data;
    reg        qspi_sck = 1'b0;
    reg        qspi_cs_n = 1'b1;
    wire [3:0] qspi_io;
    wire       host_irq_n;
    wire       reload_n;
    wire       flash_cs_n;
    wire [3:0] flash_io;

    pullup qspi_pull[3:0] (qspi_io);
    pullup flash_pull[3:0] (flash_io);

    // Late aggregate clock, opened while atx_clk is low. In the reverse
    // order the gate opens before clk_core_in starts, while atx_clk is
    // still held, so clk_arx in fact starts with the transmit gearing.
    reg arx_open = 1'b0;
    wire arx_clk_pin;

    initial begin
        #(1.0);
        if (reverse_order) begin
            wait (board_rst_n === 1'b1);
            #(REVERSE_ARX_START_US * 1000.0);
            wait (atx_clk === 1'b0);
        end else if (late_clocks) begin
            wait (board_rst_n === 1'b1);
            #(ARX_START_US * 1000.0);
            @(negedge atx_clk);
        end
        arx_open = 1'b1;
        if (late_clocks) $display("%t NOTE  aggregate receive clock gate open", $realtime);
    end

    assign arx_clk_pin = atx_clk & arx_open;

    fh_top dut (
        .clk_core_in(clk_core_in), .clk_host_in(clk_host_in), .board_rst_n(board_rst_n),
        .rx_clk(rx_clk), .rx_data(rx_data), .tx_data(tx_data),
        .arx_clk(arx_clk_pin), .arx_data(atx_data), .atx_clk(atx_clk), .atx_data(atx_data),
        .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .host_irq_n(host_irq_n),
        .reload_n(reload_n), .flash_cs_n(flash_cs_n), .flash_io(flash_io)
    );

    // Domain arming: 0 core, 1 host, 2 arx, 3 atx, 4 ctx, 5 to 12 rx, 13 all
    integer arm_edges = 8;
    integer k;

    initial if (!$value$plusargs("arm_edges=%d", arm_edges)) arm_edges = 8;

    reg [13:0] armed = 14'd0;
    reg [3:0]  armed_edges [0:12];

    task count_edge(input integer index, input reset_n);
        begin
            if (reset_n !== 1'b1) begin
                armed_edges[index] = 4'd0;
            end else if (!armed[index]) begin
                armed_edges[index] = armed_edges[index] + 4'd1;
                if (armed_edges[index] == arm_edges) begin
                    armed[index] = 1'b1;
                    $display("%t NOTE  domain %0s checked from here", $realtime, domain_name(index));
                end
            end
        end
    endtask

    always @(posedge dut.clk_core or negedge dut.rst_core_n) count_edge(0, dut.rst_core_n);
    always @(posedge dut.clk_host or negedge dut.rst_host_n) count_edge(1, dut.rst_host_n);
    always @(posedge dut.clk_arx or negedge dut.rst_arx_n) count_edge(2, dut.rst_arx_n);
    always @(posedge dut.clk_atx or negedge dut.rst_atx_n) count_edge(3, dut.rst_atx_n);
    always @(posedge dut.clk_ctx or negedge dut.rst_ctx_n) count_edge(4, dut.rst_ctx_n);

    genvar d;
    generate
        for (d = 0; d < 8; d = d + 1) begin : arming
            always @(posedge rx_clk[d] or negedge dut.rst_rx_n[d]) count_edge(5 + d, dut.rst_rx_n[d]);
        end
    endgenerate

    function domain_reset_n(input integer index);
        case (index)
            0: domain_reset_n = dut.rst_core_n;
            1: domain_reset_n = dut.rst_host_n;
            2: domain_reset_n = dut.rst_arx_n;
            3: domain_reset_n = dut.rst_atx_n;
            4: domain_reset_n = dut.rst_ctx_n;
            default: domain_reset_n = dut.rst_rx_n[index - 5];
        endcase
    endfunction

    function [8*4-1:0] domain_name(input integer index);
        case (index)
            0: domain_name = "core";
            1: domain_name = "host";
            2: domain_name = "arx";
            3: domain_name = "atx";
            4: domain_name = "ctx";
            default: domain_name = {"rx", 8'd48 + index[7:0] - 8'd5};
        endcase
    endfunction

    initial for (k = 0; k < 13; k = k + 1) armed_edges[k] = 4'd0;

    always @(armed[12:0])
        if (&armed[12:0] && !armed[13]) begin
            armed[13] = 1'b1;
            $display("%t NOTE  every domain out of reset, signals found by name checked from here", $realtime);
        end

    // Probes. A probe is looked at 1 ps after it changes, because the
    // elaborated logic can pass through an unknown value for a delta cycle
    // at a clock edge while its inputs update one after another.
    localparam real SETTLE = 0.001;

    integer x_count [0:4095];
    integer passed = 0;
    integer failed = 0;

    initial for (k = 0; k < 4096; k = k + 1) x_count[k] = 0;

`include "probes.vh"

    // Release edges, counted from each bridge's reset input (+late_clocks)
    release_check #(.NAME("core")) core_release (.clk(dut.clk_core), .arst_n(dut.\core_reset.arst_n ), .rst_n(dut.rst_core_n));
    release_check #(.NAME("host")) host_release (.clk(dut.clk_host), .arst_n(dut.\host_reset.arst_n ), .rst_n(dut.rst_host_n));
    release_check #(.NAME("arx")) arx_release (.clk(dut.clk_arx), .arst_n(dut.\arx_reset.arst_n ), .rst_n(dut.rst_arx_n));
    release_check #(.NAME("atx")) atx_release (.clk(dut.clk_atx), .arst_n(dut.\atx_reset.arst_n ), .rst_n(dut.rst_atx_n));
    release_check #(.NAME("ctx")) ctx_release (.clk(dut.clk_ctx), .arst_n(dut.\ctx_reset.arst_n ), .rst_n(dut.rst_ctx_n));
    release_check #(.NAME("rx0")) rx0_release (.clk(rx_clk[0]), .arst_n(dut.\rx_reset[0].bridge.arst_n ), .rst_n(dut.rst_rx_n[0]));
    release_check #(.NAME("rx1")) rx1_release (.clk(rx_clk[1]), .arst_n(dut.\rx_reset[1].bridge.arst_n ), .rst_n(dut.rst_rx_n[1]));
    release_check #(.NAME("rx2")) rx2_release (.clk(rx_clk[2]), .arst_n(dut.\rx_reset[2].bridge.arst_n ), .rst_n(dut.rst_rx_n[2]));
    release_check #(.NAME("rx3")) rx3_release (.clk(rx_clk[3]), .arst_n(dut.\rx_reset[3].bridge.arst_n ), .rst_n(dut.rst_rx_n[3]));
    release_check #(.NAME("rx4")) rx4_release (.clk(rx_clk[4]), .arst_n(dut.\rx_reset[4].bridge.arst_n ), .rst_n(dut.rst_rx_n[4]));
    release_check #(.NAME("rx5")) rx5_release (.clk(rx_clk[5]), .arst_n(dut.\rx_reset[5].bridge.arst_n ), .rst_n(dut.rst_rx_n[5]));
    release_check #(.NAME("rx6")) rx6_release (.clk(rx_clk[6]), .arst_n(dut.\rx_reset[6].bridge.arst_n ), .rst_n(dut.rst_rx_n[6]));
    release_check #(.NAME("rx7")) rx7_release (.clk(rx_clk[7]), .arst_n(dut.\rx_reset[7].bridge.arst_n ), .rst_n(dut.rst_rx_n[7]));

    // the other release flops of the same bridges
    release_check #(.NAME("host regs")) host_regs_release (.clk(dut.clk_host), .arst_n(dut.\host_reset.arst_n ), .rst_n(dut.rst_host_regs_n));
    release_check #(.NAME("image")) image_release (.clk(dut.clk_host), .arst_n(dut.\host_reset.arst_n ), .rst_n(dut.rst_image_n));
    release_check #(.NAME("arx lane0")) arx_lane0_release (.clk(dut.clk_arx), .arst_n(dut.\arx_reset.arst_n ), .rst_n(dut.rst_arx_lane_n[0]));
    release_check #(.NAME("arx lane1")) arx_lane1_release (.clk(dut.clk_arx), .arst_n(dut.\arx_reset.arst_n ), .rst_n(dut.rst_arx_lane_n[1]));
    release_check #(.NAME("arx lane2")) arx_lane2_release (.clk(dut.clk_arx), .arst_n(dut.\arx_reset.arst_n ), .rst_n(dut.rst_arx_lane_n[2]));
    release_check #(.NAME("arx lane3")) arx_lane3_release (.clk(dut.clk_arx), .arst_n(dut.\arx_reset.arst_n ), .rst_n(dut.rst_arx_lane_n[3]));
    release_check #(.NAME("arx lane4")) arx_lane4_release (.clk(dut.clk_arx), .arst_n(dut.\arx_reset.arst_n ), .rst_n(dut.rst_arx_lane_n[4]));
    release_check #(.NAME("atx fifo")) atx_fifo_release (.clk(dut.clk_atx), .arst_n(dut.\atx_reset.arst_n ), .rst_n(dut.rst_atx_fifo_n));
    release_check #(.NAME("ctx copy")) ctx_copy_release (.clk(dut.clk_ctx), .arst_n(dut.\ctx_reset.arst_n ), .rst_n(dut.rst_ctx_copy_n));
    release_check #(.NAME("rx0 time")) rx0_time_release (.clk(rx_clk[0]), .arst_n(dut.\rx_reset[0].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[0]));
    release_check #(.NAME("rx1 time")) rx1_time_release (.clk(rx_clk[1]), .arst_n(dut.\rx_reset[1].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[1]));
    release_check #(.NAME("rx2 time")) rx2_time_release (.clk(rx_clk[2]), .arst_n(dut.\rx_reset[2].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[2]));
    release_check #(.NAME("rx3 time")) rx3_time_release (.clk(rx_clk[3]), .arst_n(dut.\rx_reset[3].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[3]));
    release_check #(.NAME("rx4 time")) rx4_time_release (.clk(rx_clk[4]), .arst_n(dut.\rx_reset[4].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[4]));
    release_check #(.NAME("rx5 time")) rx5_time_release (.clk(rx_clk[5]), .arst_n(dut.\rx_reset[5].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[5]));
    release_check #(.NAME("rx6 time")) rx6_time_release (.clk(rx_clk[6]), .arst_n(dut.\rx_reset[6].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[6]));
    release_check #(.NAME("rx7 time")) rx7_time_release (.clk(rx_clk[7]), .arst_n(dut.\rx_reset[7].bridge.arst_n ), .rst_n(dut.rst_rx_time_n[7]));
    release_check #(.NAME("rx0 mapper")) rx0_mapper_release (.clk(rx_clk[0]), .arst_n(dut.\rx_reset[0].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[0]));
    release_check #(.NAME("rx1 mapper")) rx1_mapper_release (.clk(rx_clk[1]), .arst_n(dut.\rx_reset[1].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[1]));
    release_check #(.NAME("rx2 mapper")) rx2_mapper_release (.clk(rx_clk[2]), .arst_n(dut.\rx_reset[2].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[2]));
    release_check #(.NAME("rx3 mapper")) rx3_mapper_release (.clk(rx_clk[3]), .arst_n(dut.\rx_reset[3].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[3]));
    release_check #(.NAME("rx4 mapper")) rx4_mapper_release (.clk(rx_clk[4]), .arst_n(dut.\rx_reset[4].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[4]));
    release_check #(.NAME("rx5 mapper")) rx5_mapper_release (.clk(rx_clk[5]), .arst_n(dut.\rx_reset[5].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[5]));
    release_check #(.NAME("rx6 mapper")) rx6_mapper_release (.clk(rx_clk[6]), .arst_n(dut.\rx_reset[6].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[6]));
    release_check #(.NAME("rx7 mapper")) rx7_mapper_release (.clk(rx_clk[7]), .arst_n(dut.\rx_reset[7].bridge.arst_n ), .rst_n(dut.rst_rx_mapper_n[7]));

    // First client word after each receive release (+late_clocks)
    first_word_check #(.LINK(0)) rx0_first_word (
        .clock(rx_clk[0]), .data(rx_data[0]), .rst_n(dut.rst_rx_n[0]),
        .write(dut.\link[0].client_mapper.word_write ), .ready(dut.\link[0].client_mapper.wr_ready ),
        .word(dut.\link[0].client_mapper.word_data ), .seq(dut.\link[0].client_mapper.word_seq )
    );
    first_word_check #(.LINK(1)) rx1_first_word (
        .clock(rx_clk[1]), .data(rx_data[1]), .rst_n(dut.rst_rx_n[1]),
        .write(dut.\link[1].client_mapper.word_write ), .ready(dut.\link[1].client_mapper.wr_ready ),
        .word(dut.\link[1].client_mapper.word_data ), .seq(dut.\link[1].client_mapper.word_seq )
    );
    first_word_check #(.LINK(2)) rx2_first_word (
        .clock(rx_clk[2]), .data(rx_data[2]), .rst_n(dut.rst_rx_n[2]),
        .write(dut.\link[2].client_mapper.word_write ), .ready(dut.\link[2].client_mapper.wr_ready ),
        .word(dut.\link[2].client_mapper.word_data ), .seq(dut.\link[2].client_mapper.word_seq )
    );
    first_word_check #(.LINK(3)) rx3_first_word (
        .clock(rx_clk[3]), .data(rx_data[3]), .rst_n(dut.rst_rx_n[3]),
        .write(dut.\link[3].client_mapper.word_write ), .ready(dut.\link[3].client_mapper.wr_ready ),
        .word(dut.\link[3].client_mapper.word_data ), .seq(dut.\link[3].client_mapper.word_seq )
    );
    first_word_check #(.LINK(4)) rx4_first_word (
        .clock(rx_clk[4]), .data(rx_data[4]), .rst_n(dut.rst_rx_n[4]),
        .write(dut.\link[4].client_mapper.word_write ), .ready(dut.\link[4].client_mapper.wr_ready ),
        .word(dut.\link[4].client_mapper.word_data ), .seq(dut.\link[4].client_mapper.word_seq )
    );
    first_word_check #(.LINK(5)) rx5_first_word (
        .clock(rx_clk[5]), .data(rx_data[5]), .rst_n(dut.rst_rx_n[5]),
        .write(dut.\link[5].client_mapper.word_write ), .ready(dut.\link[5].client_mapper.wr_ready ),
        .word(dut.\link[5].client_mapper.word_data ), .seq(dut.\link[5].client_mapper.word_seq )
    );
    first_word_check #(.LINK(6)) rx6_first_word (
        .clock(rx_clk[6]), .data(rx_data[6]), .rst_n(dut.rst_rx_n[6]),
        .write(dut.\link[6].client_mapper.word_write ), .ready(dut.\link[6].client_mapper.wr_ready ),
        .word(dut.\link[6].client_mapper.word_data ), .seq(dut.\link[6].client_mapper.word_seq )
    );
    first_word_check #(.LINK(7)) rx7_first_word (
        .clock(rx_clk[7]), .data(rx_data[7]), .rst_n(dut.rst_rx_n[7]),
        .write(dut.\link[7].client_mapper.word_write ), .ready(dut.\link[7].client_mapper.wr_ready ),
        .word(dut.\link[7].client_mapper.word_data ), .seq(dut.\link[7].client_mapper.word_seq )
    );

    // First output samples after each clk_ctx release (+late_clocks). The
    // outputs must be high while the reset is held and from E + 1. Each
    // window looks at eight points of one clk_ctx cycle, because the
    // ODDRX2F sends four samples per cycle.
    reg ctx_held_high;
    reg ctx_first_high;

    task high_window(output ok);
        integer n;
        begin
            ok = 1'b1;
            for (n = 0; n < 8; n = n + 1) begin
                #(n == 0 ? 0.3 : 1000.0 / 120.0 / 8.0);
                if (tx_data !== 8'hFF) ok = 1'b0;
            end
        end
    endtask

    always @(posedge dut.rst_ctx_n)
        if (late_clocks) begin
            high_window(ctx_held_high);
            @(posedge dut.clk_ctx);
            high_window(ctx_first_high);
            if (ctx_held_high && ctx_first_high) begin
                passed = passed + 1;
                $display("%t NOTE  ctx outputs high at the release and at E + 1", $realtime);
            end else begin
                failed = failed + 1;
                $display("%t FAIL  ctx outputs high at the release %b, at E + 1 %b, expected both",
                         $realtime, ctx_held_high, ctx_first_high);
            end
        end

    // QSPI host, SPI mode 0 at 10 MHz
    localparam real SCK_HALF = 50.0;

    reg [3:0] host_drive = 4'd0;
    reg       host_drive_enable = 1'b0;

    assign qspi_io = host_drive_enable ? host_drive : 4'bzzzz;

    task send_nibble(input [3:0] value);
        begin
            host_drive_enable = 1'b1;
            host_drive = value;
            #(SCK_HALF);
            qspi_sck = 1'b1;
            #(SCK_HALF);
            qspi_sck = 1'b0;
        end
    endtask

    task receive_nibble(output [3:0] value);
        begin
            host_drive_enable = 1'b0;
            #(SCK_HALF);
            value = qspi_io;
            qspi_sck = 1'b1;
            #(SCK_HALF);
            qspi_sck = 1'b0;
        end
    endtask

    task reg_write(input [15:0] addr, input [31:0] data);
        reg_write_status(addr, data, 8'hA0);
    endtask

    task reg_write_status(input [15:0] addr, input [31:0] data, input [7:0] expected);
        integer n;
        reg [3:0] nibble;
        reg [7:0] status;
        begin
            qspi_cs_n = 1'b0;
            send_nibble(4'h0);
            send_nibble(4'h2);
            for (n = 3; n >= 0; n = n - 1) send_nibble(addr[4 * n +: 4]);
            for (n = 7; n >= 0; n = n - 1) send_nibble(data[4 * n +: 4]);
            for (n = 0; n < 10; n = n + 1) receive_nibble(nibble);
            receive_nibble(status[7:4]);
            receive_nibble(status[3:0]);
            #(SCK_HALF);
            qspi_cs_n = 1'b1;
            #(2.0 * SCK_HALF);
            if (status === expected) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%t FAIL  write 0x%04h = 0x%08h, status 0x%02h, expected 0x%02h",
                         $realtime, addr, data, status, expected);
            end
        end
    endtask

    task reg_read(input [15:0] addr, input [7:0] expected_status, input [31:0] expected_data);
        integer n;
        reg [3:0]  nibble;
        reg [7:0]  status;
        reg [31:0] data;
        begin
            qspi_cs_n = 1'b0;
            send_nibble(4'h0);
            send_nibble(4'hB);
            for (n = 3; n >= 0; n = n - 1) send_nibble(addr[4 * n +: 4]);
            for (n = 0; n < 10; n = n + 1) receive_nibble(nibble);
            receive_nibble(status[7:4]);
            receive_nibble(status[3:0]);
            for (n = 7; n >= 0; n = n - 1) receive_nibble(data[4 * n +: 4]);
            #(SCK_HALF);
            qspi_cs_n = 1'b1;
            #(2.0 * SCK_HALF);
            if (status === expected_status && data === expected_data) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%t FAIL  read 0x%04h gave status 0x%02h data 0x%08h, expected 0x%02h 0x%08h",
                         $realtime, addr, status, data, expected_status, expected_data);
            end
        end
    endtask

    // Register map
    localparam [15:0] REG_CONTROL   = 16'h0008;
    localparam [15:0] LINK_CTRL     = 16'h0100;
    localparam [15:0] LINK_SETPOINT = 16'h0104;
    localparam [15:0] PATTERN_CTRL  = 16'h0080;
    localparam [15:0] PHASE_CONTROL = 16'h0030;

    // A receive phase search takes 7.7 ms, far longer than the run, and the
    // aggregate stays down until it ends. +phase_fixed=P holds the phase at
    // position P by the host override instead, so the demappers and line_tx
    // see traffic.
    integer phase_fixed;

    initial if (!$value$plusargs("phase_fixed=%d", phase_fixed)) phase_fixed = -1;

    // Every link enabled, one record per centering window and a setpoint
    // of 128 words, so the loops start within the run
    task configure;
        integer link;
        begin
            for (link = 0; link < 8; link = link + 1) begin
                reg_write(LINK_SETPOINT + 16'h0040 * link, 32'd128);
                reg_write(LINK_CTRL + 16'h0040 * link, 32'h0000_0001);
                link_enabled[link] = 1'b1;
            end

            // pattern generator on the even links, PRBS-7 on link 2 and
            // checkers on both sequences
            for (link = 0; link < 8; link = link + 1)
                reg_write(PATTERN_CTRL + 16'h0010 * link,
                          {27'd0, link[0], 2'd0, link == 2, !link[0]});
            if (phase_fixed >= 0) reg_write(PHASE_CONTROL, 32'h2 | (phase_fixed << 8));
            reg_write(REG_CONTROL, 32'h3);
        end
    endtask

    task wait_us(input real us);
        #(us * 1000.0);
    endtask

    // A domain reset alone: the PLL of the domain is forced out of lock
    task pll_outage(input integer which);
        begin
            case (which)
                2: dut.arx_pll.force_unlock = 1'b1;
                3: dut.atx_pll.force_unlock = 1'b1;
                default: dut.ctx_pll.force_unlock = 1'b1;
            endcase
            wait_us(3.0);
            dut.arx_pll.force_unlock = 1'b0;
            dut.atx_pll.force_unlock = 1'b0;
            dut.ctx_pll.force_unlock = 1'b0;
        end
    endtask

    task expect_release(input integer index, input real within_us);
        real started;
        begin
            started = $realtime;
            while (domain_reset_n(index) !== 1'b1 && $realtime - started < within_us * 1000.0) #(100.0);
            if (domain_reset_n(index) === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%t FAIL  domain %0s still in reset %.1f us after its cause ended",
                         $realtime, domain_name(index), within_us);
            end
        end
    endtask

    // Link restart with the radio stopped (+late_clocks). The link is
    // disabled and enabled again while its forwarded clock is stopped, and
    // the clock starts only 5 us after the enable. The domain must stay in
    // reset until then, and its reset must wait for the clock monitor,
    // which needs 32 toggles of rx_clk / 8, so at least 128 edges.
    localparam integer RESTART_LINK  = 6;
    localparam integer RESTART_EDGES = 128;

    reg     restart_counting = 1'b0;
    integer restart_edges = 0;

    always @(posedge rx_clk[RESTART_LINK])
        if (restart_counting) restart_edges = restart_edges + 1;

    always @(posedge dut.rst_rx_n[RESTART_LINK]) restart_counting = 1'b0;

    task late_restart;
        begin
            $display("%t NOTE  link %0d clock stopped, link disabled and enabled", $realtime, RESTART_LINK);
            radio_stop[RESTART_LINK] = 1'b1;
            wait_us(2.0);
            reg_write(LINK_CTRL + 16'h0040 * RESTART_LINK, 32'h0);
            wait_us(2.0);
            reg_write(LINK_CTRL + 16'h0040 * RESTART_LINK, 32'h1);
            wait_us(5.0);

            if (dut.rst_rx_n[RESTART_LINK] === 1'b0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("%t FAIL  link %0d out of reset with its clock stopped, reset %b",
                         $realtime, RESTART_LINK, dut.rst_rx_n[RESTART_LINK]);
            end

            $display("%t NOTE  link %0d clock starts", $realtime, RESTART_LINK);
            restart_edges = 0;
            restart_counting = 1'b1;
            radio_stop[RESTART_LINK] = 1'b0;
            expect_release(5 + RESTART_LINK, 10.0);

            if (dut.rst_rx_n[RESTART_LINK] === 1'b1 && restart_edges >= RESTART_EDGES) begin
                passed = passed + 1;
                $display("%t NOTE  link %0d released %0d edges after its clock started",
                         $realtime, RESTART_LINK, restart_edges);
            end else begin
                failed = failed + 1;
                $display("%t FAIL  link %0d released %0d edges after its clock started, expected %0d or more",
                         $realtime, RESTART_LINK, restart_edges, RESTART_EDGES);
            end
            restart_counting = 1'b0;
            wait_us(10.0);
        end
    endtask

    // What the traffic reached, so the log shows which paths were exercised
    task traffic_note;
        reg [7:0] running;
        reg [7:0] aligned;
        begin
            running = {dut.\link[7].line_tx.running , dut.\link[6].line_tx.running ,
                       dut.\link[5].line_tx.running , dut.\link[4].line_tx.running ,
                       dut.\link[3].line_tx.running , dut.\link[2].line_tx.running ,
                       dut.\link[1].line_tx.running , dut.\link[0].line_tx.running };
            aligned = {dut.\link[7].client_demapper.aligned , dut.\link[6].client_demapper.aligned ,
                       dut.\link[5].client_demapper.aligned , dut.\link[4].client_demapper.aligned ,
                       dut.\link[3].client_demapper.aligned , dut.\link[2].client_demapper.aligned ,
                       dut.\link[1].client_demapper.aligned , dut.\link[0].client_demapper.aligned };
            $display("%t NOTE  aggregate up %b, demappers aligned %b, line_tx running %b",
                     $realtime, dut.agg_up, aligned, running);
        end
    endtask

    // Test sequence
    real traffic_us;

    initial begin
        $timeformat(-9, 1, " ns", 14);
        if (!$value$plusargs("traffic_us=%f", traffic_us)) traffic_us = 150.0;

        // Power-up with the board reset undriven for 10 ns, so that every
        // asynchronous reset sees an edge, then configuration
        #(10.0);
        board_rst_n = 1'b0;
        wait_us(2.0);
        board_rst_n = 1'b1;

        // With the core clock not yet started, a select that falls in the
        // first clk_host cycle after rst_host_n rises is served with status
        // 1 and changes nothing. In the reverse order the core is already
        // out of reset, so the same write is served with status 0 and takes
        // effect. It sets only the centering window, to keep link 0
        // disabled until the configuration.
        if (late_clocks) begin
            wait (dut.rst_host_n === 1'b1);
            #(1.0);
            $display("%t NOTE  write to LINK_CTRL of link 0 in the first clk_host cycle", $realtime);
            if (reverse_order) reg_write_status(LINK_CTRL, 32'h0000_5000, 8'hA0);
            else               reg_write_status(LINK_CTRL, 32'h0000_0001, 8'hA1);
        end

        wait (dut.rst_host_n === 1'b1 && dut.rst_core_n === 1'b1);
        wait_us(0.5);
        if (late_clocks) reg_read(LINK_CTRL, 8'hA0, reverse_order ? 32'h0000_5000 : 32'h0000_4000);
        configure();
        wait (&armed[12:0]);
        $display("%t NOTE  configured and every domain running, %.0f us of traffic", $realtime, traffic_us);
        wait_us(traffic_us);
        traffic_note;

        // an inserted error and a snapshot on every link
        for (k = 0; k < 8; k = k + 1)
            reg_write(PATTERN_CTRL + 16'h0010 * k, {22'd0, 2'b11, 3'd0, k[0], 2'd0, k == 2, !k[0]});

        // each domain reset alone in mid-traffic
        $display("%t NOTE  link 3 disabled and enabled", $realtime);
        reg_write(LINK_CTRL + 16'h0040 * 3, 32'h0);
        wait_us(2.0);
        reg_write(LINK_CTRL + 16'h0040 * 3, 32'h1);
        expect_release(8, 10.0);
        wait_us(10.0);

        $display("%t NOTE  clock of link 5 stopped for 3 us", $realtime);
        radio_stop[5] = 1'b1;
        wait_us(3.0);
        radio_stop[5] = 1'b0;
        expect_release(10, 10.0);
        wait_us(10.0);

        if (late_clocks) late_restart;

        $display("%t NOTE  aggregate receive PLL out of lock", $realtime);
        pll_outage(2);
        expect_release(2, 20.0);
        wait_us(10.0);

        $display("%t NOTE  aggregate transmit PLL out of lock", $realtime);
        pll_outage(3);
        expect_release(3, 20.0);
        wait_us(10.0);

        $display("%t NOTE  client transmit PLL out of lock", $realtime);
        pll_outage(4);
        expect_release(4, 20.0);
        wait_us(20.0);

        // board reset in mid-traffic
        $display("%t NOTE  board reset", $realtime);
        board_rst_n = 1'b0;
        wait_us(1.0);
        board_rst_n = 1'b1;
        wait (dut.rst_host_n === 1'b1 && dut.rst_core_n === 1'b1);
        wait_us(0.5);
        configure();
        expect_release(2, 30.0);
        expect_release(3, 30.0);
        expect_release(4, 30.0);
        for (k = 5; k < 13; k = k + 1) expect_release(k, 30.0);
        wait_us(50.0);
        traffic_note;

        rx0_first_word.finish;
        rx1_first_word.finish;
        rx2_first_word.finish;
        rx3_first_word.finish;
        rx4_first_word.finish;
        rx5_first_word.finish;
        rx6_first_word.finish;
        rx7_first_word.finish;
        probe_summary;
        $display("simulated %.1f us", $realtime / 1000.0);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // progress, with +progress
    initial
        if ($test$plusargs("progress"))
            forever begin
                #(1000.0);
                $display("%t NOTE  progress", $realtime);
            end

    // time limit
    real limit_us;

    initial begin
        if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 2000.0;
        wait_us(limit_us);
        $display("%t FAIL  time limit reached", $realtime);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

// Reset release edge count. The bridge must release on the third edge of
// its clock after its reset input rises.
module release_check #(
    parameter NAME = "core"
) (
    input wire clk,
    input wire arst_n,
    input wire rst_n
);

    integer since_input = 0;
    integer held = 0;

    always @(posedge clk or negedge arst_n)
        if (arst_n !== 1'b1)   since_input = 0;
        else if (rst_n !== 1'b1) since_input = since_input + 1;

    always @(posedge clk) if (rst_n !== 1'b1) held = held + 1;
    always @(negedge rst_n) held = 0;

    always @(posedge rst_n)
        if (xcheck_tb.late_clocks) begin
            $display("%t NOTE  %0s released on edge %0d after its reset input, %0d edges under reset",
                     $realtime, NAME, since_input, held);
            if (since_input == 3 && rst_n === 1'b1) begin
                xcheck_tb.passed = xcheck_tb.passed + 1;
            end else begin
                xcheck_tb.failed = xcheck_tb.failed + 1;
                $display("%t FAIL  %0s released on edge %0d, expected 3", $realtime, NAME, since_input);
            end
        end

endmodule

// First client word after a receive release. Word 0 holds the bits from
// rising edge E - 1 on, the first in bit 63, and is written at E + 34.
module first_word_check #(
    parameter integer LINK = 0
) (
    input wire        clock,
    input wire        data,
    input wire        rst_n,
    input wire        write,
    input wire        ready,
    input wire [63:0] word,
    input wire [15:0] seq
);

    reg [127:0] history = 128'd0;
    reg [63:0]  expected;
    integer     bits = 0;
    integer     mark = 0;
    integer     rises = 0;
    integer     offset;
    reg         waiting = 1'b0;

    always @(clock) begin
        history = {history[126:0], data};
        bits = bits + 1;
    end

    always @(posedge clock) if (waiting) rises = rises + 1;

    always @(posedge rst_n) begin
        mark = bits;
        rises = 0;
        waiting = xcheck_tb.late_clocks;
    end

    always @(negedge rst_n) begin
        if (waiting) begin
            xcheck_tb.failed = xcheck_tb.failed + 1;
            $display("%t FAIL  link %0d reset again before its first word", $realtime, LINK);
        end
        waiting = 1'b0;
    end

    task finish;
        if (waiting) begin
            xcheck_tb.failed = xcheck_tb.failed + 1;
            $display("%t FAIL  link %0d wrote no word after its last release", $realtime, LINK);
        end
    endtask

    // sampled half a nanosecond after the falling edge, before the data moves
    always @(negedge clock)
        if (waiting) begin
            #(0.5);
            if (waiting && write === 1'b1 && ready === 1'b1) begin
                waiting = 1'b0;
                offset = bits - mark + 2;
                expected = history[offset -: 64];
                if (rises + 1 == 34 && word === expected && seq[7:0] === 8'd0) begin
                    xcheck_tb.passed = xcheck_tb.passed + 1;
                    $display("%t NOTE  link %0d word 0 written at E + 34, %h", $realtime, LINK, word);
                end else begin
                    xcheck_tb.failed = xcheck_tb.failed + 1;
                    $display("%t FAIL  link %0d first word at E + %0d, sequence %0d, data %h, expected E + 34, 0, %h",
                             $realtime, LINK, rises + 1, seq, word, expected);
                end
            end
        end

endmodule
