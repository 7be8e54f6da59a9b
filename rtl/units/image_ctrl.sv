// Configuration flash engine and reload control, clk_host. The host fills or
// reads a 256-byte page buffer and starts one command at a time. Each command
// is a short list of SPI NOR transactions (single-bit, IO0 out and IO1 in,
// SCK at clk_host / 4). Erase and program are only accepted inside the update
// region. Each image slot, golden and update, has a verified flag that a
// matching CRC from the slot's start sets and a write to the slot clears. The
// boot pointer sector is only written for a target that is the start of a
// verified slot, with a jump page that the engine builds itself.
module image_ctrl #(
    parameter logic [23:0] GOLDEN_BASE         = 24'h01_0000,
    parameter logic [24:0] GOLDEN_SIZE         = 25'h3F_0000,
    parameter logic [23:0] UPDATE_BASE         = 24'h40_0000,
    parameter logic [24:0] UPDATE_SIZE         = 25'h40_0000,
    parameter int          POLL_TIMEOUT_CYCLES = 250_000_000,
    parameter int          RELOAD_CYCLES       = 64
) (
    input  logic        clk_host,
    input  logic        rst_host_n,

    input  logic        img_req,
    input  logic        img_write,
    input  logic [7:0]  img_addr,
    input  logic [31:0] img_wdata,
    output logic        img_ack,
    output logic [31:0] img_rdata,
    output logic [1:0]  img_status,

    output logic        flash_clk,
    output logic        flash_cs_n,
    output logic [3:0]  flash_io_out,
    output logic [3:0]  flash_io_oe,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  flash_io_in,    // only IO1 is read in single-bit SPI
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        reload_n
);

    // register offsets
    localparam logic [7:0] REG_COMMAND      = 8'h00;
    localparam logic [7:0] REG_STATUS       = 8'h04;
    localparam logic [7:0] REG_ADDRESS      = 8'h08;
    localparam logic [7:0] REG_LENGTH       = 8'h0C;
    localparam logic [7:0] REG_EXPECTED_CRC = 8'h10;
    localparam logic [7:0] REG_CRC          = 8'h14;
    localparam logic [7:0] REG_BUFFER_INDEX = 8'h18;
    localparam logic [7:0] REG_BUFFER_DATA  = 8'h1C;

    // command codes
    localparam logic [3:0] CMD_READ         = 4'd1;
    localparam logic [3:0] CMD_ERASE        = 4'd2;
    localparam logic [3:0] CMD_PROGRAM      = 4'd3;
    localparam logic [3:0] CMD_CRC          = 4'd4;
    localparam logic [3:0] CMD_BOOT_POINTER = 4'd5;
    localparam logic [3:0] CMD_RELOAD       = 4'd6;

    // result codes
    localparam logic [3:0] RESULT_DONE         = 4'd0;
    localparam logic [3:0] RESULT_PROTECTED    = 4'd1;
    localparam logic [3:0] RESULT_BAD_ARGUMENT = 4'd2;
    localparam logic [3:0] RESULT_UNVERIFIED   = 4'd3;
    localparam logic [3:0] RESULT_CRC_MISMATCH = 4'd4;
    localparam logic [3:0] RESULT_TIMEOUT      = 4'd5;
    localparam logic [3:0] RESULT_NOT_SLOT     = 4'd6;

    // SPI NOR opcodes
    localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
    localparam logic [7:0] OP_SECTOR_ERASE = 8'hD8;
    localparam logic [7:0] OP_PAGE_PROGRAM = 8'h02;
    localparam logic [7:0] OP_READ         = 8'h03;
    localparam logic [7:0] OP_READ_STATUS  = 8'h05;

    localparam int DESELECT_CYCLES = 8;
    localparam int POLL_BITS       = $clog2(POLL_TIMEOUT_CYCLES + 1);
    localparam int RELOAD_BITS     = $clog2(RELOAD_CYCLES + 1);

    typedef enum logic [2:0] {
        STEP_WRITE_ENABLE,
        STEP_ERASE,
        STEP_PROGRAM,
        STEP_READ,
        STEP_CRC,
        STEP_POLL,
        STEP_END
    } step_t;

    typedef enum logic [3:0] {
        S_IDLE,
        S_STEP,
        S_SELECT,
        S_OPCODE,
        S_ADDRESS,
        S_FETCH,
        S_FETCH_WAIT,
        S_FETCH_DATA,
        S_DATA,
        S_STORE,
        S_DESELECT,
        S_RELOAD
    } state_t;

    function automatic step_t step_of(input logic [3:0] command, input logic [2:0] index);
        case (command)
            CMD_READ: begin
                if (index == 3'd0) return STEP_READ;
                return STEP_END;
            end
            CMD_CRC: begin
                if (index == 3'd0) return STEP_CRC;
                return STEP_END;
            end
            CMD_ERASE: begin
                case (index)
                    3'd0:    return STEP_WRITE_ENABLE;
                    3'd1:    return STEP_ERASE;
                    3'd2:    return STEP_POLL;
                    default: return STEP_END;
                endcase
            end
            CMD_PROGRAM: begin
                case (index)
                    3'd0:    return STEP_WRITE_ENABLE;
                    3'd1:    return STEP_PROGRAM;
                    3'd2:    return STEP_POLL;
                    default: return STEP_END;
                endcase
            end
            CMD_BOOT_POINTER: begin
                case (index)
                    3'd0:    return STEP_WRITE_ENABLE;
                    3'd1:    return STEP_ERASE;
                    3'd2:    return STEP_POLL;
                    3'd3:    return STEP_WRITE_ENABLE;
                    3'd4:    return STEP_PROGRAM;
                    3'd5:    return STEP_POLL;
                    default: return STEP_END;
                endcase
            end
            default:     return STEP_END;
        endcase
    endfunction

    function automatic logic [7:0] opcode_of(input step_t step);
        case (step)
            STEP_WRITE_ENABLE: return OP_WRITE_ENABLE;
            STEP_ERASE:        return OP_SECTOR_ERASE;
            STEP_PROGRAM:      return OP_PAGE_PROGRAM;
            STEP_POLL:         return OP_READ_STATUS;
            default:           return OP_READ;
        endcase
    endfunction

    // CRC-32 as in IEEE 802.3, reflected, one byte at a time
    function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] next;
        next = crc;
        for (int i = 0; i < 8; i++)
            next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB8_8320) : (next >> 1);
        return next;
    endfunction

    // jump page byte, the form ecpmulti writes at the top of the flash
    function automatic logic [7:0] jump_byte(input logic [7:0] index, input logic [23:0] target);
        case (index)
            8'd18:   return 8'hBD;
            8'd19:   return 8'hB3;
            8'd24:   return 8'h22;
            8'd25, 8'd26, 8'd27, 8'd28, 8'd29, 8'd30, 8'd31,
            8'd33, 8'd34, 8'd35: return 8'h00;
            8'd32:   return 8'h7E;
            8'd36:   return 8'h03;
            8'd37:   return target[23:16];
            8'd38:   return target[15:8];
            8'd39:   return target[7:0];
            default: return 8'hFF;
        endcase
    endfunction

    function automatic logic in_update_region(input logic [23:0] first, input logic [24:0] length);
        return first >= UPDATE_BASE && ({1'b0, first} + length) <= ({1'b0, UPDATE_BASE} + UPDATE_SIZE);
    endfunction

    // ------------------------------------------------------------------
    // page buffer, 64 words of 32 bits, first flash byte in bits 31:24
    // ------------------------------------------------------------------

    (* ram_style = "block" *) logic [31:0] page [64];

    logic        ram_write;
    logic [5:0]  ram_write_index;
    logic [31:0] ram_write_data;
    logic [5:0]  ram_read_index;
    logic [31:0] ram_q;

    always_ff @(posedge clk_host) begin
        if (ram_write) page[ram_write_index] <= ram_write_data;
        ram_q <= page[ram_read_index];
    end

    // ------------------------------------------------------------------
    // SPI byte shifter, mode 0
    // ------------------------------------------------------------------

    logic       byte_start;
    logic [7:0] byte_out;
    logic       byte_done;
    logic [7:0] byte_in;
    logic       shifting;
    logic [1:0] phase;
    logic [2:0] bit_count;
    logic [7:0] shift_out;
    logic       sck;

    // Each bit takes four clk_host cycles: data out while SCK is low, SCK
    // high for the next two, IO1 sampled after the first high cycle, when
    // the flash's data has been valid for three cycles.
    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            shifting  <= 1'b0;
            phase     <= '0;
            bit_count <= '0;
            shift_out <= '0;
            byte_in   <= '0;
            byte_done <= 1'b0;
            sck       <= 1'b0;
        end else begin
            byte_done <= 1'b0;
            if (byte_start) begin
                shifting  <= 1'b1;
                phase     <= '0;
                bit_count <= '0;
                shift_out <= byte_out;
            end else if (shifting) begin
                phase <= phase + 1'b1;
                case (phase)
                    2'd1: sck <= 1'b1;
                    2'd2: byte_in <= {byte_in[6:0], flash_io_in[1]};
                    2'd3: begin
                        sck       <= 1'b0;
                        shift_out <= {shift_out[6:0], 1'b0};
                        bit_count <= bit_count + 1'b1;
                        if (bit_count == 3'd7) begin
                            shifting  <= 1'b0;
                            byte_done <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    assign flash_clk = sck;

    // IO2 (WP#) is held low and IO3 (HOLD#) high
    assign flash_io_out = {1'b1, 1'b0, 1'b0, shift_out[7]};
    assign flash_io_oe  = 4'b1101;

    // ------------------------------------------------------------------
    // registers and command engine
    // ------------------------------------------------------------------

    logic        host_valid;
    logic        host_write;
    logic [7:0]  host_addr;
    logic [31:0] host_wdata;
    logic        host_ram;
    logic        ack_from_ram;
    logic [31:0] ack_data;

    logic [23:0] address_reg;
    logic [24:0] length_reg;
    logic [31:0] expected_crc_reg;
    logic [31:0] crc_result;
    logic [5:0]  buffer_index;

    logic        busy;
    logic        golden_verified;
    logic        update_verified;
    logic        golden_check;
    logic        update_check;
    logic        crc_golden;
    logic        crc_update;
    logic        refused_busy;
    logic [3:0]  result;
    logic [3:0]  command;

    state_t      state;
    logic [2:0]  step_index;
    step_t       step;
    logic [23:0] run_address;
    logic [24:0] run_length;
    logic [31:0] run_expected_crc;
    logic        boot_to_update;
    logic [7:0]  jump_index;
    logic [7:0]  jump_data;
    logic [24:0] bytes_left;
    logic [7:0]  byte_index;
    logic [1:0]  address_bytes;
    logic [3:0]  wait_count;
    logic [31:0] word;
    logic [31:0] crc;
    logic        write_in_progress;
    logic [POLL_BITS-1:0]   poll_cycles;
    logic [RELOAD_BITS-1:0] reload_count;
    logic        engine_write;
    logic [5:0]  engine_write_index;
    logic [31:0] engine_write_data;
    logic [5:0]  engine_read_index;

    assign host_ram = host_valid && host_addr == REG_BUFFER_DATA;
    assign step     = step_of(command, step_index);

    // a CRC that starts at a slot and ends inside it decides that slot's flag
    assign golden_check = address_reg == GOLDEN_BASE && length_reg <= GOLDEN_SIZE;
    assign update_check = address_reg == UPDATE_BASE && length_reg <= UPDATE_SIZE;

    // the host's buffer access has the RAM ports in its cycle, the engine waits
    assign ram_write       = (host_ram && host_write) || (engine_write && !host_ram);
    assign ram_write_index = host_ram ? buffer_index : engine_write_index;
    assign ram_write_data  = host_ram ? host_wdata : engine_write_data;
    assign ram_read_index  = host_ram ? buffer_index : engine_read_index;

    assign img_rdata = ack_from_ram ? ram_q : ack_data;

    // WRITE_BOOT_POINTER sends its own page in place of the buffer's. The
    // next byte out starts a word in S_FETCH_DATA, and in S_DATA it follows
    // the byte just sent, which never ends a word there.
    assign jump_index = {byte_index[7:2], byte_index[1:0] + {1'b0, state == S_DATA}};
    assign jump_data  = jump_byte(jump_index, boot_to_update ? UPDATE_BASE : GOLDEN_BASE);

    always_ff @(posedge clk_host or negedge rst_host_n) begin
        if (!rst_host_n) begin
            host_valid         <= 1'b0;
            host_write         <= 1'b0;
            host_addr          <= '0;
            host_wdata         <= '0;
            img_ack            <= 1'b0;
            img_status         <= 2'd0;
            ack_from_ram       <= 1'b0;
            ack_data           <= '0;
            address_reg        <= '0;
            length_reg         <= '0;
            expected_crc_reg   <= '0;
            crc_result         <= '0;
            buffer_index       <= '0;
            busy               <= 1'b0;
            golden_verified    <= 1'b0;
            update_verified    <= 1'b0;
            crc_golden         <= 1'b0;
            crc_update         <= 1'b0;
            refused_busy       <= 1'b0;
            result             <= RESULT_DONE;
            command            <= '0;
            state              <= S_IDLE;
            step_index         <= '0;
            run_address        <= '0;
            run_length         <= '0;
            run_expected_crc   <= '0;
            boot_to_update     <= 1'b0;
            bytes_left         <= '0;
            byte_index         <= '0;
            address_bytes      <= '0;
            wait_count         <= '0;
            word               <= '0;
            crc                <= '1;
            write_in_progress  <= 1'b0;
            poll_cycles        <= '0;
            reload_count       <= '0;
            engine_write       <= 1'b0;
            engine_write_index <= '0;
            engine_write_data  <= '0;
            engine_read_index  <= '0;
            byte_start         <= 1'b0;
            byte_out           <= '0;
            flash_cs_n         <= 1'b1;
            reload_n           <= 1'b1;
        end else begin
            byte_start <= 1'b0;
            img_ack    <= 1'b0;

            // host access: request in, access, acknowledge
            host_valid <= img_req;
            if (img_req) begin
                host_write <= img_write;
                host_addr  <= img_addr;
                host_wdata <= img_wdata;
            end

            if (host_valid) begin
                img_ack      <= 1'b1;
                img_status   <= 2'd0;
                ack_from_ram <= 1'b0;
                ack_data     <= '0;
                case (host_addr)
                    REG_COMMAND: begin
                        ack_data <= {28'd0, command};
                        if (host_write) begin
                            if (busy) begin
                                refused_busy <= 1'b1;
                            end else begin
                                refused_busy     <= 1'b0;
                                command          <= host_wdata[3:0];
                                result           <= RESULT_DONE;
                                step_index       <= '0;
                                run_address      <= address_reg;
                                run_length       <= length_reg;
                                run_expected_crc <= expected_crc_reg;
                                byte_index       <= '0;
                                poll_cycles      <= '0;
                                crc              <= '1;
                                case (host_wdata[3:0])
                                    CMD_READ: begin
                                        if (length_reg == 25'd0 || length_reg > 25'd256) begin
                                            result <= RESULT_BAD_ARGUMENT;
                                        end else begin
                                            busy  <= 1'b1;
                                            state <= S_STEP;
                                        end
                                    end
                                    // ERASE and PROGRAM never reach the golden region, so
                                    // only the update slot's flag has to be cleared
                                    CMD_ERASE: begin
                                        if (!in_update_region({address_reg[23:16], 16'h0000}, 25'h1_0000)) begin
                                            result <= RESULT_PROTECTED;
                                        end else begin
                                            busy            <= 1'b1;
                                            update_verified <= 1'b0;
                                            state           <= S_STEP;
                                        end
                                    end
                                    CMD_PROGRAM: begin
                                        if (address_reg[7:0] != 8'h00) begin
                                            result <= RESULT_BAD_ARGUMENT;
                                        end else if (!in_update_region(address_reg, 25'd256)) begin
                                            result <= RESULT_PROTECTED;
                                        end else begin
                                            busy            <= 1'b1;
                                            update_verified <= 1'b0;
                                            state           <= S_STEP;
                                        end
                                    end
                                    CMD_CRC: begin
                                        if (length_reg == 25'd0 || ({2'b0, address_reg} + {1'b0, length_reg}) > 26'h100_0000) begin
                                            result <= RESULT_BAD_ARGUMENT;
                                        end else begin
                                            busy       <= 1'b1;
                                            crc_golden <= golden_check;
                                            crc_update <= update_check;
                                            if (golden_check) golden_verified <= 1'b0;
                                            if (update_check) update_verified <= 1'b0;
                                            state      <= S_STEP;
                                        end
                                    end
                                    CMD_BOOT_POINTER: begin
                                        if (address_reg != GOLDEN_BASE && address_reg != UPDATE_BASE) begin
                                            result <= RESULT_NOT_SLOT;
                                        end else if (address_reg == GOLDEN_BASE ? !golden_verified : !update_verified) begin
                                            result <= RESULT_UNVERIFIED;
                                        end else begin
                                            busy           <= 1'b1;
                                            run_address    <= '0;
                                            boot_to_update <= address_reg == UPDATE_BASE;
                                            state          <= S_STEP;
                                        end
                                    end
                                    CMD_RELOAD: begin
                                        busy         <= 1'b1;
                                        reload_count <= '0;
                                        state        <= S_RELOAD;
                                    end
                                    default: result <= RESULT_BAD_ARGUMENT;
                                endcase
                            end
                        end
                    end
                    REG_STATUS:  ack_data <= {20'd0, command, result, golden_verified, refused_busy, update_verified, busy};
                    REG_ADDRESS: begin
                        ack_data <= {8'd0, address_reg};
                        if (host_write) address_reg <= host_wdata[23:0];
                    end
                    REG_LENGTH: begin
                        ack_data <= {7'd0, length_reg};
                        if (host_write) length_reg <= host_wdata[24:0];
                    end
                    REG_EXPECTED_CRC: begin
                        ack_data <= expected_crc_reg;
                        if (host_write) expected_crc_reg <= host_wdata;
                    end
                    REG_CRC:     ack_data <= crc_result;
                    REG_BUFFER_INDEX: begin
                        ack_data <= {26'd0, buffer_index};
                        if (host_write) buffer_index <= host_wdata[5:0];
                    end
                    REG_BUFFER_DATA: begin
                        ack_from_ram <= !host_write;
                        buffer_index <= buffer_index + 1'b1;
                    end
                    default:     img_status <= 2'd2;
                endcase
            end

            // engine
            if (engine_write && !host_ram) engine_write <= 1'b0;
            if (busy && poll_cycles != POLL_BITS'(POLL_TIMEOUT_CYCLES)) poll_cycles <= poll_cycles + 1'b1;

            case (state)
                S_IDLE: ;

                S_STEP: begin
                    if (step == STEP_END) begin
                        busy  <= 1'b0;
                        state <= S_IDLE;
                    end else begin
                        flash_cs_n    <= 1'b0;
                        wait_count    <= 4'd2;
                        address_bytes <= '0;
                        byte_index    <= '0;
                        bytes_left    <= (step == STEP_PROGRAM) ? 25'd256 :
                                         (step == STEP_POLL)    ? 25'd1   : run_length;
                        state         <= S_SELECT;
                    end
                end

                S_SELECT: begin
                    if (wait_count != 4'd0) begin
                        wait_count <= wait_count - 1'b1;
                    end else begin
                        byte_start <= 1'b1;
                        byte_out   <= opcode_of(step);
                        state      <= S_OPCODE;
                    end
                end

                S_OPCODE: begin
                    if (byte_done) begin
                        if (step == STEP_WRITE_ENABLE) begin
                            state <= S_DESELECT;
                        end else if (step == STEP_POLL) begin
                            byte_start <= 1'b1;
                            byte_out   <= '0;
                            state      <= S_DATA;
                        end else begin
                            byte_start <= 1'b1;
                            byte_out   <= run_address[23:16];
                            state      <= S_ADDRESS;
                        end
                    end
                end

                S_ADDRESS: begin
                    if (byte_done) begin
                        address_bytes <= address_bytes + 1'b1;
                        if (address_bytes == 2'd0) begin
                            byte_start <= 1'b1;
                            byte_out   <= (step == STEP_ERASE) ? 8'h00 : run_address[15:8];
                        end else if (address_bytes == 2'd1) begin
                            byte_start <= 1'b1;
                            byte_out   <= (step == STEP_ERASE) ? 8'h00 : run_address[7:0];
                        end else if (step == STEP_ERASE) begin
                            state <= S_DESELECT;
                        end else if (step == STEP_PROGRAM) begin
                            state <= S_FETCH;
                        end else begin
                            byte_start <= 1'b1;
                            byte_out   <= '0;
                            state      <= S_DATA;
                        end
                    end
                end

                S_FETCH: begin
                    engine_read_index <= byte_index[7:2];
                    state             <= S_FETCH_WAIT;
                end

                // the RAM reads for the engine only in a cycle the host leaves free
                S_FETCH_WAIT: if (!host_ram) state <= S_FETCH_DATA;

                S_FETCH_DATA: begin
                    byte_start <= 1'b1;
                    byte_out   <= (command == CMD_BOOT_POINTER) ? jump_data : ram_q[31:24];
                    word       <= {ram_q[23:0], 8'h00};
                    state      <= S_DATA;
                end

                S_DATA: begin
                    if (byte_done) begin
                        bytes_left <= bytes_left - 1'b1;
                        byte_index <= byte_index + 1'b1;
                        case (step)
                            STEP_PROGRAM: begin
                                if (bytes_left == 25'd1) begin
                                    state <= S_DESELECT;
                                end else if (byte_index[1:0] == 2'd3) begin
                                    state <= S_FETCH;
                                end else begin
                                    byte_start <= 1'b1;
                                    byte_out   <= (command == CMD_BOOT_POINTER) ? jump_data : word[31:24];
                                    word       <= {word[23:0], 8'h00};
                                end
                            end
                            STEP_READ: begin
                                word <= {word[23:0], byte_in};
                                if (byte_index[1:0] == 2'd3 || bytes_left == 25'd1) begin
                                    engine_write       <= 1'b1;
                                    engine_write_index <= byte_index[7:2];
                                    engine_write_data  <= {word[23:0], byte_in} << (5'd8 * (5'd3 - 5'(byte_index[1:0])));
                                    state              <= S_STORE;
                                end else begin
                                    byte_start <= 1'b1;
                                    byte_out   <= '0;
                                end
                            end
                            STEP_CRC: begin
                                crc <= crc32_byte(crc, byte_in);
                                if (bytes_left == 25'd1) begin
                                    state <= S_DESELECT;
                                end else begin
                                    byte_start <= 1'b1;
                                    byte_out   <= '0;
                                end
                            end
                            default: begin
                                write_in_progress <= byte_in[0];
                                state        <= S_DESELECT;
                            end
                        endcase
                    end
                end

                S_STORE: begin
                    if (!engine_write || !host_ram) begin
                        if (bytes_left == 25'd0) begin
                            state <= S_DESELECT;
                        end else begin
                            byte_start <= 1'b1;
                            byte_out   <= '0;
                            state      <= S_DATA;
                        end
                    end
                end

                S_DESELECT: begin
                    if (!flash_cs_n) begin
                        flash_cs_n <= 1'b1;
                        wait_count <= 4'(DESELECT_CYCLES);
                    end else if (wait_count != 4'd0) begin
                        wait_count <= wait_count - 1'b1;
                    end else if (step == STEP_POLL && write_in_progress) begin
                        // write in progress, poll again unless the flash is stuck
                        if (poll_cycles == POLL_BITS'(POLL_TIMEOUT_CYCLES)) begin
                            result <= RESULT_TIMEOUT;
                            busy   <= 1'b0;
                            state  <= S_IDLE;
                        end else begin
                            state <= S_STEP;
                        end
                    end else begin
                        if (step == STEP_CRC) begin
                            crc_result <= ~crc;
                            if (~crc == run_expected_crc) begin
                                if (crc_golden) golden_verified <= 1'b1;
                                if (crc_update) update_verified <= 1'b1;
                            end else begin
                                result <= RESULT_CRC_MISMATCH;
                            end
                        end
                        poll_cycles <= '0;
                        step_index  <= step_index + 1'b1;
                        state       <= S_STEP;
                    end
                end

                S_RELOAD: begin
                    reload_n     <= 1'b0;
                    reload_count <= reload_count + 1'b1;
                    if (reload_count == RELOAD_BITS'(RELOAD_CYCLES)) begin
                        reload_n <= 1'b1;
                        busy     <= 1'b0;
                        state    <= S_IDLE;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

endmodule
