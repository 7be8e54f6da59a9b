`timescale 1ns/1fs
// ECP5 DP16KD block RAM for the netlist and four-state runs. Both Icarus
// and Verilator read it, so its parameters are untyped.
// It covers what the Yosys memory mapping and client_demapper produce: both
// ports of one width (1, 2, 4, 9 or 18 bits, or 36 as pseudo dual port with
// port A writing and port B reading), chip selects tied to the CSDECODE value
// and all-zero INITVAL. Any other setting stops the run rather than being
// modelled wrongly.
// The string parameters are compared at their own widths
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // configuration
    localparam integer WIDTH = DATA_WIDTH_A;
    localparam integer ADDR_LOW =
        WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
    localparam integer DEPTH = 1 << (14 - ADDR_LOW);
    localparam OUTREG_A = REGMODE_A == "OUTREG";
    localparam OUTREG_B = REGMODE_B == "OUTREG";
    localparam THROUGH_A = WRITEMODE_A == "WRITETHROUGH";
    localparam THROUGH_B = WRITEMODE_B == "WRITETHROUGH";
    localparam BEFORE_A = WRITEMODE_A == "READBEFOREWRITE";
    localparam BEFORE_B = WRITEMODE_B == "READBEFOREWRITE";
    localparam SUPPORTED =
        DATA_WIDTH_A == DATA_WIDTH_B &&
        (WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36) &&
        (REGMODE_A == "NOREG" || OUTREG_A) && (REGMODE_B == "NOREG" || OUTREG_B) &&
        (RESETMODE == "SYNC" || RESETMODE == "ASYNC") &&
        CSDECODE_A == "0b000" && CSDECODE_B == "0b000" &&
        CLKAMUX == "CLKA" && CLKBMUX == "CLKB" &&
        (WRITEMODE_A == "NORMAL" || THROUGH_A || BEFORE_A) &&
        (WRITEMODE_B == "NORMAL" || THROUGH_B || BEFORE_B);
    localparam INIT_ZERO = !(
        (|INITVAL_00) | (|INITVAL_01) | (|INITVAL_02) | (|INITVAL_03) | (|INITVAL_04) | (|INITVAL_05) | (|INITVAL_06) | (|INITVAL_07) |
        (|INITVAL_08) | (|INITVAL_09) | (|INITVAL_0A) | (|INITVAL_0B) | (|INITVAL_0C) | (|INITVAL_0D) | (|INITVAL_0E) | (|INITVAL_0F) |
        (|INITVAL_10) | (|INITVAL_11) | (|INITVAL_12) | (|INITVAL_13) | (|INITVAL_14) | (|INITVAL_15) | (|INITVAL_16) | (|INITVAL_17) |
        (|INITVAL_18) | (|INITVAL_19) | (|INITVAL_1A) | (|INITVAL_1B) | (|INITVAL_1C) | (|INITVAL_1D) | (|INITVAL_1E) | (|INITVAL_1F) |
        (|INITVAL_20) | (|INITVAL_21) | (|INITVAL_22) | (|INITVAL_23) | (|INITVAL_24) | (|INITVAL_25) | (|INITVAL_26) | (|INITVAL_27) |
        (|INITVAL_28) | (|INITVAL_29) | (|INITVAL_2A) | (|INITVAL_2B) | (|INITVAL_2C) | (|INITVAL_2D) | (|INITVAL_2E) | (|INITVAL_2F) |
        (|INITVAL_30) | (|INITVAL_31) | (|INITVAL_32) | (|INITVAL_33) | (|INITVAL_34) | (|INITVAL_35) | (|INITVAL_36) | (|INITVAL_37) |
        (|INITVAL_38) | (|INITVAL_39) | (|INITVAL_3A) | (|INITVAL_3B) | (|INITVAL_3C) | (|INITVAL_3D) | (|INITVAL_3E) | (|INITVAL_3F));

    wire [17:0] di_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] di_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ad_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                        ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] ad_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                        ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

    // Both ports may write in the true dual port modes
    /* verilator lint_off MULTIDRIVEN */
    reg [35:0] mem [0:DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */
    reg [17:0] do_a;
    reg [17:0] do_b;
    reg [17:0] out_a;
    reg [17:0] out_b;

    // Power-up contents
    // The device loads INITVAL (all zero) and clears the output latches and
    // registers. The four-state run defines DP16KD_UNKNOWN_START to start
    // from unknown instead, as the RTL's own array does there.
    integer index;

    initial begin
        if (!SUPPORTED || !INIT_ZERO)
            $fatal(1, "DP16KD %m: configuration not covered by the model (width %0d/%0d)",
                   DATA_WIDTH_A, DATA_WIDTH_B);
`ifndef DP16KD_UNKNOWN_START
        for (index = 0; index < DEPTH; index = index + 1) mem[index] = 36'd0;
        do_a  = 18'd0;
        do_b  = 18'd0;
        out_a = 18'd0;
        out_b = 18'd0;
`endif
    end

    wire [35:0] word_a = mem[ad_a[13:ADDR_LOW]];
    wire [35:0] word_b = mem[ad_b[13:ADDR_LOW]];

    // Byte enables sit on the low address bits in the 18 and 36 bit modes
    function automatic [35:0] merge(input [35:0] old, input [35:0] data, input [3:0] enables);
        integer b;
        begin
            merge = old;
            for (b = 0; b < 4; b = b + 1) if (enables[b]) merge[9 * b +: 9] = data[9 * b +: 9];
        end
    endfunction

    // Array and read latches
    // On a write the port's latch keeps its value (NORMAL), shows the new word
    // (WRITETHROUGH) or the old one (READBEFOREWRITE).
    generate
        if (WIDTH == 36) begin : wide
            // port A writes {DIB, DIA}, port B reads into {DOB, DOA}
            always @(posedge CLKA)
                if (CEA && WEA && select_a)
                    mem[ad_a[13:5]] <= merge(word_a, {di_b, di_a}, ad_a[3:0]);

            if (RESETMODE == "ASYNC") begin : async_reset
                always @(posedge CLKB or posedge RSTB)
                    if (RSTB) {do_b, do_a} <= 36'd0;
                    else if (CEB && select_b) {do_b, do_a} <= word_b;
            end else begin : sync_reset
                always @(posedge CLKB)
                    if (RSTB) {do_b, do_a} <= 36'd0;
                    else if (CEB && select_b) {do_b, do_a} <= word_b;
            end
        end else begin : dual
            wire [35:0] enables_a = WIDTH == 18 ? {18'd0, {9{ad_a[1]}}, {9{ad_a[0]}}} : {36{1'b1}} >> (36 - WIDTH);
            wire [35:0] enables_b = WIDTH == 18 ? {18'd0, {9{ad_b[1]}}, {9{ad_b[0]}}} : {36{1'b1}} >> (36 - WIDTH);
            wire [35:0] new_a = (word_a & ~enables_a) | ({18'd0, di_a} & enables_a);
            wire [35:0] new_b = (word_b & ~enables_b) | ({18'd0, di_b} & enables_b);
            wire        write_a = CEA && select_a && WEA;
            wire        write_b = CEB && select_b && WEB;
            wire [17:0] next_a = !write_a || BEFORE_A ? word_a[17:0] : THROUGH_A ? new_a[17:0] : do_a;
            wire [17:0] next_b = !write_b || BEFORE_B ? word_b[17:0] : THROUGH_B ? new_b[17:0] : do_b;

            always @(posedge CLKA)
                if (write_a) mem[ad_a[13:ADDR_LOW]] <= new_a;

            always @(posedge CLKB)
                if (write_b) mem[ad_b[13:ADDR_LOW]] <= new_b;

            if (RESETMODE == "ASYNC") begin : async_reset
                always @(posedge CLKA or posedge RSTA)
                    if (RSTA) do_a <= 18'd0;
                    else if (CEA && select_a) do_a <= next_a;

                always @(posedge CLKB or posedge RSTB)
                    if (RSTB) do_b <= 18'd0;
                    else if (CEB && select_b) do_b <= next_b;
            end else begin : sync_reset
                always @(posedge CLKA)
                    if (RSTA) do_a <= 18'd0;
                    else if (CEA && select_a) do_a <= next_a;

                always @(posedge CLKB)
                    if (RSTB) do_b <= 18'd0;
                    else if (CEB && select_b) do_b <= next_b;
            end
        end
    endgenerate

    // Output registers
    // With REGMODE OUTREG the latch goes through one more register, loaded
    // on the port's clock while its OCE is high and cleared by its RST in
    // the RESETMODE of the block. In the 36-bit mode port B's controls load
    // both halves.
    wire       out_clock_a = WIDTH == 36 ? CLKB : CLKA;
    wire       out_enable_a = WIDTH == 36 ? OCEB : OCEA;
    wire       out_reset_a = WIDTH == 36 ? RSTB : RSTA;
    localparam OUTREG_LOW = WIDTH == 36 ? OUTREG_B : OUTREG_A;

    generate
        if (RESETMODE == "ASYNC") begin : async_output
            always @(posedge out_clock_a or posedge out_reset_a)
                if (out_reset_a) out_a <= 18'd0;
                else if (out_enable_a) out_a <= do_a;

            always @(posedge CLKB or posedge RSTB)
                if (RSTB) out_b <= 18'd0;
                else if (OCEB) out_b <= do_b;
        end else begin : sync_output
            always @(posedge out_clock_a)
                if (out_reset_a) out_a <= 18'd0;
                else if (out_enable_a) out_a <= do_a;

            always @(posedge CLKB)
                if (RSTB) out_b <= 18'd0;
                else if (OCEB) out_b <= do_b;
        end
    endgenerate

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = OUTREG_LOW ? out_a : do_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = OUTREG_B ? out_b : do_b;

endmodule
/* verilator lint_on WIDTHEXPAND */
