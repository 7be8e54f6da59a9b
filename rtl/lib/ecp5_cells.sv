// ECP5 block RAM port list, for synthesis only
`ifdef SYNTHESIS
// The cell library that the flow reads declares no DP16KD, and the elastic
// buffer instantiates it for its output register. Simulation takes the
// block's model from the testbench instead.
(* blackbox *)
module DP16KD #(
    parameter int    DATA_WIDTH_A = 18,
    parameter int    DATA_WIDTH_B = 18,
    parameter string REGMODE_A = "NOREG",
    parameter string REGMODE_B = "NOREG",
    parameter string RESETMODE = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter string CSDECODE_A = "0b000",
    parameter string CSDECODE_B = "0b000",
    parameter string WRITEMODE_A = "NORMAL",
    parameter string WRITEMODE_B = "NORMAL",
    parameter string CLKAMUX = "CLKA",
    parameter string CLKBMUX = "CLKB",
    parameter string GSR = "ENABLED"
) (
    input logic CLKA, input logic CEA, input logic OCEA, input logic RSTA, input logic WEA, input logic CSA0,
    input logic CSA1, input logic CSA2, input logic ADA0, input logic ADA1, input logic ADA2, input logic ADA3,
    input logic ADA4, input logic ADA5, input logic ADA6, input logic ADA7, input logic ADA8, input logic ADA9,
    input logic ADA10, input logic ADA11, input logic ADA12, input logic ADA13, input logic DIA0, input logic DIA1,
    input logic DIA2, input logic DIA3, input logic DIA4, input logic DIA5, input logic DIA6, input logic DIA7,
    input logic DIA8, input logic DIA9, input logic DIA10, input logic DIA11, input logic DIA12, input logic DIA13,
    input logic DIA14, input logic DIA15, input logic DIA16, input logic DIA17, input logic CLKB, input logic CEB,
    input logic OCEB, input logic RSTB, input logic WEB, input logic CSB0, input logic CSB1, input logic CSB2,
    input logic ADB0, input logic ADB1, input logic ADB2, input logic ADB3, input logic ADB4, input logic ADB5,
    input logic ADB6, input logic ADB7, input logic ADB8, input logic ADB9, input logic ADB10, input logic ADB11,
    input logic ADB12, input logic ADB13, input logic DIB0, input logic DIB1, input logic DIB2, input logic DIB3,
    input logic DIB4, input logic DIB5, input logic DIB6, input logic DIB7, input logic DIB8, input logic DIB9,
    input logic DIB10, input logic DIB11, input logic DIB12, input logic DIB13, input logic DIB14, input logic DIB15,
    input logic DIB16, input logic DIB17, output logic DOA0, output logic DOA1, output logic DOA2, output logic DOA3,
    output logic DOA4, output logic DOA5, output logic DOA6, output logic DOA7, output logic DOA8, output logic DOA9,
    output logic DOA10, output logic DOA11, output logic DOA12, output logic DOA13, output logic DOA14, output logic DOA15,
    output logic DOA16, output logic DOA17, output logic DOB0, output logic DOB1, output logic DOB2, output logic DOB3,
    output logic DOB4, output logic DOB5, output logic DOB6, output logic DOB7, output logic DOB8, output logic DOB9,
    output logic DOB10, output logic DOB11, output logic DOB12, output logic DOB13, output logic DOB14, output logic DOB15,
    output logic DOB16, output logic DOB17
);
endmodule
`endif
