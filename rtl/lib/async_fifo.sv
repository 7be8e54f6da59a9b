// Dual-clock FIFO with Gray-coded pointers.
// The read side is first-word-fall-through: rd_data shows the head word
// whenever rd_valid is high, and rd_ready pops it. A reset on either side
// empties the FIFO on both, and the write side refuses data until both
// sides are out of reset.
module async_fifo #(
    parameter int WIDTH      = 72,
    parameter int ADDR_BITS  = 9,
    parameter bit WR_RESET_NETWORK = 1'b0,
    parameter bit RD_RESET_NETWORK = 1'b0
) (
    input  logic                 wr_clk,
    input  logic                 wr_rst_n,
    input  logic                 wr_valid,
    input  logic [WIDTH-1:0]     wr_data,
    output logic                 wr_ready,
    output logic [ADDR_BITS:0]   wr_fill,

    input  logic                 rd_clk,
    input  logic                 rd_rst_n,
    output logic                 rd_valid,
    output logic [WIDTH-1:0]     rd_data,
    input  logic                 rd_ready,
    output logic [ADDR_BITS:0]   rd_fill
);

    localparam int DEPTH = 1 << ADDR_BITS;

    function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] b);
        return b ^ (b >> 1);
    endfunction

    function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] g);
        logic [ADDR_BITS:0] b;
        for (int i = 0; i <= ADDR_BITS; i++) b[i] = ^(g >> i);
        return b;
    endfunction

    logic wr_rst_all_n;
    logic rd_rst_all_n;
    logic rd_head_rst_n;

    // a reset on a primary network reaches the gate through a copy, as in
    // cdc_handshake
    logic wr_gate_n;
    logic rd_gate_n;

    if (WR_RESET_NETWORK) begin : wr_copy
        reset_copy copy (.clk(wr_clk), .rst_n(wr_rst_n), .copy_n(wr_gate_n));
    end else begin : wr_direct
        assign wr_gate_n = wr_rst_n;
    end

    if (RD_RESET_NETWORK) begin : rd_copy
        reset_copy copy (.clk(rd_clk), .rst_n(rd_rst_n), .copy_n(rd_gate_n));
    end else begin : rd_direct
        assign rd_gate_n = rd_rst_n;
    end

    reset_sync wr_reset (.clk(wr_clk), .arst_n(wr_gate_n & rd_gate_n), .rst_n(wr_rst_all_n));
    // The head register is placed by the logic that reads it, often in
    // another unit, so it is released by a flop of its own
    reset_sync #(.OUTPUTS(2)) rd_reset (
        .clk(rd_clk), .arst_n(wr_gate_n & rd_gate_n), .rst_n({rd_head_rst_n, rd_rst_all_n})
    );

    logic [WIDTH-1:0] mem [DEPTH];

    logic [ADDR_BITS:0] rd_ptr_gray;

    // write side
    logic [ADDR_BITS:0] wr_ptr;
    logic [ADDR_BITS:0] wr_ptr_gray;
    logic [ADDR_BITS:0] rd_ptr_gray_sync;
    logic [ADDR_BITS:0] rd_ptr_at_wr;
    logic               wr_full;

    sync_bit #(.WIDTH(ADDR_BITS + 1)) rd_ptr_sync (
        .clk(wr_clk), .rst_n(wr_rst_all_n), .d(rd_ptr_gray), .q(rd_ptr_gray_sync)
    );

    // The decoded read pointer is registered once more and the full flag is
    // registered from the next write pointer. Both only make the FIFO look
    // fuller for a cycle, which is safe, and keep the Gray decode off the
    // write enable path.
    assign wr_ready = wr_rst_all_n && !wr_full;

    always_ff @(posedge wr_clk or negedge wr_rst_all_n) begin
        if (!wr_rst_all_n) begin
            rd_ptr_at_wr <= '0;
            wr_full      <= 1'b0;
            wr_fill      <= '0;
        end else begin
            rd_ptr_at_wr <= from_gray(rd_ptr_gray_sync);
            wr_full      <= (wr_valid && wr_ready) ? (wr_ptr + 1'b1 == {~rd_ptr_at_wr[ADDR_BITS], rd_ptr_at_wr[ADDR_BITS-1:0]})
                                                       : (wr_ptr == {~rd_ptr_at_wr[ADDR_BITS], rd_ptr_at_wr[ADDR_BITS-1:0]});
            wr_fill      <= wr_ptr - rd_ptr_at_wr;
        end
    end

    always_ff @(posedge wr_clk) begin
        if (wr_valid && wr_ready) mem[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
    end

    always_ff @(posedge wr_clk or negedge wr_rst_all_n) begin
        if (!wr_rst_all_n) begin
            wr_ptr      <= '0;
            wr_ptr_gray <= '0;
        end else if (wr_valid && wr_ready) begin
            wr_ptr      <= wr_ptr + 1'b1;
            wr_ptr_gray <= to_gray(wr_ptr + 1'b1);
        end
    end

    // read side, one word of prefetch in front of the RAM output
    logic [ADDR_BITS:0] rd_ptr;
    logic [ADDR_BITS:0] wr_ptr_gray_sync;
    logic [ADDR_BITS:0] wr_ptr_at_rd;
    logic               ram_has_word;
    logic               fetch;
    logic               head_valid;
    logic               ram_valid;
    logic [WIDTH-1:0]   ram_q;
    logic [WIDTH-1:0]   head;

    sync_bit #(.WIDTH(ADDR_BITS + 1)) wr_ptr_sync (
        .clk(rd_clk), .rst_n(rd_rst_all_n), .d(wr_ptr_gray), .q(wr_ptr_gray_sync)
    );

    // decoded write pointer registered, as on the write side
    always_ff @(posedge rd_clk or negedge rd_rst_all_n) begin
        if (!rd_rst_all_n) begin
            wr_ptr_at_rd <= '0;
            rd_fill      <= '0;
        end else begin
            wr_ptr_at_rd <= from_gray(wr_ptr_gray_sync);
            rd_fill      <= wr_ptr_at_rd - rd_ptr + (ADDR_BITS + 1)'(ram_valid) + (ADDR_BITS + 1)'(head_valid);
        end
    end

    // ram_has_word is registered from the next values of both pointers, so
    // the pointer compare stays off the fetch enable. The compare is made on
    // the Gray codes, against the read pointer and the one after it, so
    // neither the decode nor an adder sits between a pop and the flag.
    logic [ADDR_BITS:0] rd_after_gray;

    always_ff @(posedge rd_clk or negedge rd_rst_all_n) begin
        if (!rd_rst_all_n) ram_has_word <= 1'b0;
        else               ram_has_word <= fetch ? (wr_ptr_gray_sync != rd_after_gray)
                                                 : (wr_ptr_gray_sync != rd_ptr_gray);
    end

    // a word moves RAM -> ram_q -> head; fetch while the stage after it has room
    assign fetch = ram_has_word && !(ram_valid && head_valid && !rd_ready);

    always_ff @(posedge rd_clk) begin
        if (fetch) ram_q <= mem[rd_ptr[ADDR_BITS-1:0]];
    end

    always_ff @(posedge rd_clk or negedge rd_rst_all_n) begin
        if (!rd_rst_all_n) begin
            rd_ptr        <= '0;
            rd_ptr_gray   <= '0;
            rd_after_gray <= to_gray((ADDR_BITS + 1)'(1));
            ram_valid     <= 1'b0;
            head_valid    <= 1'b0;
        end else begin
            if (fetch) begin
                rd_ptr        <= rd_ptr + 1'b1;
                rd_ptr_gray   <= to_gray(rd_ptr + 1'b1);
                rd_after_gray <= to_gray(rd_ptr + (ADDR_BITS + 1)'(2));
            end

            if (!head_valid || rd_ready) begin
                head_valid <= ram_valid;
                ram_valid  <= fetch;
            end else if (fetch) begin
                ram_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge rd_clk or negedge rd_head_rst_n) begin
        if (!rd_head_rst_n)                          head <= '0;
        else if ((!head_valid || rd_ready) && ram_valid) head <= ram_q;
    end

    assign rd_valid = head_valid;
    assign rd_data  = head;

endmodule
