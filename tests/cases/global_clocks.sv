// Primary clocks of the card in miniature, with the loads that decide how
// nextpnr's global router hands out the networks, and the core reset on a
// network of its own
module global_clocks (
    input  logic       board_rst_n,
    input  logic       clk_core_in,
    input  logic       clk_host_in,
    input  logic [7:0] rx_clk,
    output logic       result
);

    logic clk_core;
    logic clk_host;
    logic clk_atx;
    logic pll_feedback;

    assign clk_core = clk_core_in;
    assign clk_host = clk_host_in;

    logic rst_core_n;

    reset_global core_reset (.clk(clk_core), .arst_n(board_rst_n), .rst_n(rst_core_n));

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(8), .FEEDBK_PATH("INT_OP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .OUTDIVIDER_MUXA("DIVA"),
        .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED")
    ) atx_pll (
        .CLKI(clk_core), .CLKFB(pll_feedback), .CLKINTFB(pll_feedback),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_atx), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(), .INTLOCK(), .REFCLK()
    );

    // One block RAM per receive clock, read in clk_core as the mapper FIFOs
    // are, and a ninth on clk_host as the page buffer
    logic [8:0][17:0] word;

    for (genvar i = 0; i < 9; i++) begin : link
        logic       clock;
        logic [9:0] count;
        (* ram_style = "block" *) logic [17:0] fifo [1024];

        if (i < 8) begin : rx
            assign clock = rx_clk[i];
        end else begin : host
            assign clock = clk_host;
        end

        always_ff @(posedge clock) begin
            count <= count + 1'b1;
            fifo[count] <= {8'(i), count};
        end

        always_ff @(posedge clk_core) word[i] <= fifo[~count];
    end

    // PLL clock with flip-flops only, and clk_core with the PLL reference
    logic [9:0] atx_count;
    logic [1:0] atx_sync;
    logic [9:0] core_count;

    always_ff @(posedge clk_atx) atx_count <= atx_count + 1'b1;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            atx_sync   <= '0;
            core_count <= '0;
            result     <= 1'b0;
        end else begin
            atx_sync   <= {atx_sync[0], atx_count[9]};
            core_count <= core_count + 1'b1;
            result     <= ^{word, atx_sync[1], core_count, rst_core_n};
        end
    end

endmodule
