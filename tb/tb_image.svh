// Image update with jump pages, an interrupted update, a disturbed slot and
// CRC ranges at the top of the flash

// Jump page as the interface gives it: padding, preamble, control register 0
// cleared, then JUMP with the flash read opcode and the 24-bit target
function automatic logic [7:0] jump_page_byte(logic [23:0] target, int index);
    case (index)
        18:      return 8'hBD;
        19:      return 8'hB3;
        24:      return 8'h22;
        25, 26, 27, 28, 29, 30, 31, 33, 34, 35: return 8'h00;
        32:      return 8'h7E;
        36:      return 8'h03;
        37:      return target[23:16];
        38:      return target[15:8];
        39:      return target[7:0];
        default: return 8'hFF;
    endcase
endfunction

task automatic fill_jump_page(logic [23:0] target);
    write_reg(IMG_BUFFER_INDEX, 32'd0);
    for (int w = 0; w < 64; w++)
        write_reg(IMG_BUFFER_DATA, {jump_page_byte(target, 4 * w), jump_page_byte(target, 4 * w + 1),
                                    jump_page_byte(target, 4 * w + 2), jump_page_byte(target, 4 * w + 3)});
endtask

function automatic bit sector_zero_jumps_to(logic [23:0] target);
    for (int i = 0; i < 256; i++) if (flash.read_byte(i) != jump_page_byte(target, i)) return 1'b0;
    return 1'b1;
endfunction

// A short image: one full page and the first bytes of the next, the rest of
// that page padded with 0xFF as the update procedure asks
localparam int IMAGE_BYTES = 260;

function automatic logic [7:0] image_byte(int index);
    logic [31:0] word = page_word(40 + index / 256, (index % 256) / 4);
    return index < IMAGE_BYTES ? word[31 - 8 * (index % 4) -: 8] : 8'hFF;
endfunction

task automatic fill_image_page(int page);
    write_reg(IMG_BUFFER_INDEX, 32'd0);
    for (int w = 0; w < 64; w++) begin
        int first = 256 * page + 4 * w;
        write_reg(IMG_BUFFER_DATA, {image_byte(first), image_byte(first + 1), image_byte(first + 2),
                                    image_byte(first + 3)});
    end
endtask

task automatic program_image_page(int page, output logic [3:0] result);
    fill_image_page(page);
    write_reg(IMG_ADDRESS, 32'h0040_0000 + 32'(256 * page));
    image_command(4'd3, result);
endtask

task automatic update_crc(logic [31:0] expected, output logic [3:0] result, output logic [31:0] status);
    write_reg(IMG_ADDRESS, 32'h0040_0000);
    write_reg(IMG_LENGTH, IMAGE_BYTES);
    write_reg(IMG_EXPECTED_CRC, expected);
    image_command(4'd4, result);
    read_reg(IMG_STATUS, status);
endtask

// WRITE_BOOT_POINTER to the target. An accepted command must leave the jump
// page to the target in sector 0, and a refused one must leave sector 0 as
// it was. Only an accepted command gets a jump page in the buffer, since
// filling one takes 64 register writes.
task automatic point_boot(string label, logic [23:0] target, logic [3:0] expected);
    logic [3:0] result;
    logic [7:0] previous[256];
    bit         unchanged = 1'b1;
    int unsigned erases_before = flash.erase_log.size();

    foreach (previous[i]) previous[i] = flash.read_byte(i);
    if (expected == 4'd0) fill_jump_page(target);
    write_reg(IMG_ADDRESS, {8'd0, target});
    image_command(4'd5, result);
    foreach (previous[i]) if (flash.read_byte(i) != previous[i]) unchanged = 1'b0;
    tb_check(result == expected && (expected == 4'd0 ? sector_zero_jumps_to(target) : unchanged) &&
             flash.erase_log.size() == erases_before + (expected == 4'd0 ? 1 : 0),
             {"image_fallback.", label},
             $sformatf("target 0x%06h: result %0d, expected %0d, sector 0 %s, bytes 37 to 39 0x%02h%02h%02h", target,
                       result, expected, unchanged ? "unchanged" : "written", flash.read_byte(37),
                       flash.read_byte(38), flash.read_byte(39)));
endtask

task automatic image_fallback_tests();
    logic [3:0]  result;
    logic [31:0] status;
    logic [31:0] value;
    logic [7:0]  bytes[$];
    logic [31:0] image_crc;
    logic [31:0] disturbed_crc;
    int unsigned where;

    for (int i = 0; i < IMAGE_BYTES; i++) bytes.push_back(image_byte(i));
    image_crc = crc32(bytes);

    // the golden jump sector at the top of the flash is protected
    write_reg(IMG_ADDRESS, 32'h00FF_0000);
    image_command(4'd2, result);
    tb_check(result == 4'd1, "image_fallback.golden_jump_erase", $sformatf("result %0d", result));
    write_reg(IMG_ADDRESS, 32'h00FF_FF00);
    image_command(4'd3, result);
    tb_check(result == 4'd1, "image_fallback.golden_jump_program", $sformatf("result %0d", result));

    // an update cut off after its first page fails its CRC
    write_reg(IMG_ADDRESS, 32'h0040_0000);
    image_command(4'd2, result);
    program_image_page(0, result);
    update_crc(image_crc, result, status);
    read_reg(IMG_CRC, value);
    tb_check(result == 4'd4 && !status[1] && value != image_crc, "image_fallback.cut_update_crc",
             $sformatf("result %0d, IMG_STATUS 0x%08h, IMG_CRC 0x%08h", result, status, value));
    point_boot("cut_update_refused", 24'h40_0000, 4'd3);

    // the rest of the image, then a good CRC
    program_image_page(1, result);
    update_crc(image_crc, result, status);
    tb_check(result == 4'd0 && status[1], "image_fallback.update_crc",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, status));

    // one bit of the verified slot flips in the flash, and the next check
    // clears the flag although the slot passed before
    where = 32'h0040_0000 + 32'd137;
    flash.memory[where] = flash.read_byte(where) ^ 8'h10;
    bytes.delete();
    for (int i = 0; i < IMAGE_BYTES; i++) bytes.push_back(flash.read_byte(32'h0040_0000 + 32'(i)));
    disturbed_crc = crc32(bytes);
    update_crc(image_crc, result, status);
    read_reg(IMG_CRC, value);
    tb_check(result == 4'd4 && !status[1] && value == disturbed_crc,
             "image_fallback.disturbed_crc",
             $sformatf("result %0d, IMG_STATUS 0x%08h, IMG_CRC 0x%08h, expected 0x%08h", result, status, value,
                       disturbed_crc));
    point_boot("disturbed_refused", 24'h40_0000, 4'd3);

    // with the bit restored the slot passes and the pointer moves to it
    flash.memory[where] = flash.read_byte(where) ^ 8'h10;
    update_crc(image_crc, result, status);
    tb_check(result == 4'd0 && status[1], "image_fallback.restored_crc",
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, status));
    point_boot("update_pointer", 24'h40_0000, 4'd0);
endtask

// Boot pointer pages. WRITE_BOOT_POINTER builds the jump page to
// IMG_ADDRESS itself, so sector 0 must hold exactly that page whatever the
// page buffer holds, and the buffer and IMG_BUFFER_INDEX must come out of
// the command as they went in, refused or not.
localparam logic [23:0] GOLDEN_START = 24'h01_0000;
localparam logic [23:0] UPDATE_START = 24'h40_0000;

function automatic logic [23:0] other_slot(logic [23:0] target);
    return target == GOLDEN_START ? UPDATE_START : GOLDEN_START;
endfunction

task automatic make_jump_page(logic [23:0] target, output logic [7:0] page[256]);
    foreach (page[i]) page[i] = jump_page_byte(target, i);
endtask

// Every differing byte by index, the first 12 in full
function automatic string byte_mismatches(logic [7:0] seen[256], logic [7:0] expected[256]);
    string text = "";
    int    count = 0;
    for (int i = 0; i < 256; i++)
        if (seen[i] !== expected[i]) begin
            if (count < 12)
                text = {text, count > 0 ? ", " : "",
                        $sformatf("byte %0d 0x%02h expected 0x%02h", i, seen[i], expected[i])};
            count++;
        end
    if (count > 12) text = {text, $sformatf(" and %0d more bytes", count - 12)};
    return text;
endfunction

task automatic read_buffer(output logic [7:0] bytes[256]);
    logic [31:0] word;
    write_reg(IMG_BUFFER_INDEX, 32'd0);
    for (int w = 0; w < 64; w++) begin
        read_reg(IMG_BUFFER_DATA, word);
        for (int b = 0; b < 4; b++) bytes[4 * w + b] = word[31 - 8 * b -: 8];
    end
endtask

task automatic write_buffer(logic [7:0] bytes[256]);
    write_reg(IMG_BUFFER_INDEX, 32'd0);
    for (int w = 0; w < 64; w++)
        write_reg(IMG_BUFFER_DATA, {bytes[4 * w], bytes[4 * w + 1], bytes[4 * w + 2], bytes[4 * w + 3]});
endtask

// One WRITE_BOOT_POINTER. Sector 0 starts with the pointer to the other slot
// and stray bytes past its first page, so a missing erase shows. A non-empty
// page is written to the buffer from word 0 while the command runs, and at
// least one of those writes must complete during the PAGE PROGRAM.
task automatic boot_command(string label, logic [23:0] target, logic [3:0] expected, logic [7:0] during[$]);
    string       name = {"boot_page.", label};
    logic [3:0]  result;
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] index_before;
    logic [31:0] index_after;
    logic [5:0]  index_expected;
    logic [7:0]  old_sector[256];
    logic [7:0]  seen[256];
    logic [7:0]  page[256];
    string       mismatches;
    int unsigned erases_before;
    int unsigned programs_before;
    int unsigned stray = 0;
    realtime     program_start = 0.0;
    realtime     program_end = 0.0;
    realtime     written_at[$];
    int unsigned overlapping = 0;
    bit          busy_after_writes = 1'b0;

    // old pointer and stray bytes in sector 0
    make_jump_page(other_slot(target), page);
    foreach (page[i]) flash.memory[i] = page[i];
    flash.memory[32'h0100] = 8'h5A;
    flash.memory[32'hFFFF] = 8'hA5;
    foreach (old_sector[i]) old_sector[i] = flash.read_byte(i);

    read_reg(IMG_STATUS, status_before);
    read_reg(IMG_BUFFER_INDEX, index_before);
    erases_before = flash.erase_log.size();
    programs_before = flash.program_log.size();
    write_reg(IMG_ADDRESS, {8'd0, target});
    if (during.size() == 0) begin
        image_command(4'd5, result);
        index_expected = index_before[5:0];
    end else begin
        fork
            begin
                wait (!flash_cs_n && flash.command == 8'h02);
                program_start = $realtime;
                @(posedge flash_cs_n);
                program_end = $realtime;
            end
        join_none
        write_reg(IMG_COMMAND, 32'd5);
        write_reg(IMG_BUFFER_INDEX, 32'd0);
        for (int w = 0; w < during.size() / 4; w++) begin
            write_reg(IMG_BUFFER_DATA, {during[4 * w], during[4 * w + 1], during[4 * w + 2], during[4 * w + 3]});
            written_at.push_back($realtime);
        end
        read_reg(IMG_STATUS, status);
        busy_after_writes = status[0];
        while (status[0]) read_reg(IMG_STATUS, status);
        result = status[7:4];
        index_expected = 6'(during.size() / 4);
        foreach (written_at[i]) if (written_at[i] > program_start && written_at[i] < program_end) overlapping++;
        tb_check(overlapping > 0, {name, ".buffer_during_command"},
                 $sformatf("%0d of %0d writes inside the PAGE PROGRAM from %t to %t, busy after the last %0d",
                           overlapping, written_at.size(), program_start, program_end, busy_after_writes));
    end
    read_reg(IMG_STATUS, status);
    read_reg(IMG_BUFFER_INDEX, index_after);

    tb_check(result == expected && status[1] == status_before[1] && status[3] == status_before[3],
             {name, ".result"}, $sformatf("target 0x%06h: result %0d, expected %0d, IMG_STATUS 0x%08h before, 0x%08h after",
                                          target, result, expected, status_before, status));
    tb_check(index_after[5:0] == index_expected, {name, ".index_kept"},
             $sformatf("IMG_BUFFER_INDEX %0d before, %0d after, expected %0d", index_before, index_after,
                       index_expected));
    foreach (seen[i]) seen[i] = flash.read_byte(i);
    if (expected != 4'd0) begin
        mismatches = byte_mismatches(seen, old_sector);
        tb_check(flash.erase_log.size() == erases_before && flash.program_log.size() == programs_before &&
                 mismatches == "" && flash.read_byte(32'h0100) == 8'h5A && flash.read_byte(32'hFFFF) == 8'hA5,
                 {name, ".flash_untouched"},
                 $sformatf("%0d erases, %0d programs%s", flash.erase_log.size() - erases_before,
                           flash.program_log.size() - programs_before, mismatches == "" ? "" : {", ", mismatches}));
        return;
    end

    // sector 0 in the flash model
    tb_check(flash.erase_log.size() == erases_before + 1 && flash.erase_log[erases_before] == 0 &&
             flash.program_log.size() == programs_before + 1 && flash.program_log[programs_before] == 0,
             {name, ".transactions"},
             $sformatf("%0d erases and %0d programs, the first at 0x%06h and 0x%06h",
                       flash.erase_log.size() - erases_before, flash.program_log.size() - programs_before,
                       flash.erase_log.size() > erases_before ? flash.erase_log[erases_before] : 0,
                       flash.program_log.size() > programs_before ? flash.program_log[programs_before] : 0));
    make_jump_page(target, page);
    mismatches = byte_mismatches(seen, page);
    tb_check(mismatches == "", {name, ".flash_page"},
             mismatches == "" ? $sformatf("the 256 bytes of the jump page to 0x%06h", target) : mismatches);
    for (int unsigned i = 256; i < 65536; i++) if (flash.read_byte(i) !== 8'hFF) stray++;
    tb_check(stray == 0, {name, ".sector_erased"},
             $sformatf("%0d bytes of sector 0 past the first page not 0xFF", stray));
endtask

task automatic buffer_kept(string label, logic [7:0] expected[256], string detail);
    logic [7:0] seen[256];
    string      mismatches;
    read_buffer(seen);
    mismatches = byte_mismatches(seen, expected);
    tb_check(mismatches == "", {"boot_page.", label, ".buffer_kept"},
             mismatches == "" ? detail : {detail, ": ", mismatches});
endtask

// Sector 0 read back through the engine, as the bench checks a pointer
task automatic read_back(string label, logic [23:0] target);
    logic [3:0] result;
    logic [7:0] seen[256];
    logic [7:0] page[256];
    string      mismatches;

    write_reg(IMG_ADDRESS, 32'd0);
    write_reg(IMG_LENGTH, 32'd256);
    image_command(4'd1, result);
    read_buffer(seen);
    make_jump_page(target, page);
    mismatches = byte_mismatches(seen, page);
    tb_check(result == 4'd0 && mismatches == "", {"boot_page.", label, ".read"},
             $sformatf("READ of address 0, result %0d, %s", result,
                       mismatches == "" ? "256 bytes of the jump page" : mismatches));
endtask

// Each slot holds the start of an image and must pass its CRC
task automatic boot_page_slot(string label, logic [23:0] start, int seed, int flag);
    logic [3:0]  result;
    logic [31:0] status;
    logic [7:0]  bytes[$];

    for (int i = 0; i < SLOT_CHECK_BYTES; i++) begin
        logic [31:0] word = page_word(seed, i / 4);
        flash.memory[{8'd0, start} + 32'(i)] = word[31 - 8 * (i % 4) -: 8];
        bytes.push_back(word[31 - 8 * (i % 4) -: 8]);
    end
    slot_crc(start, crc32(bytes), result);
    read_reg(IMG_STATUS, status);
    tb_check(result == 4'd0 && status[flag], {"boot_page.", label, "_verified"},
             $sformatf("result %0d, IMG_STATUS 0x%08h", result, status));
endtask

// Pointer to each slot with the buffer left alone
task automatic boot_page_tests();
    logic [7:0] none[$];

    boot_page_slot("golden", GOLDEN_START, 31, 3);
    boot_page_slot("update", UPDATE_START, 32, 1);
    boot_command("golden", GOLDEN_START, 4'd0, none);
    read_back("golden", GOLDEN_START);
    boot_command("update", UPDATE_START, 4'd0, none);
    read_back("update", UPDATE_START);
endtask

// Pointer to each slot with other data in the buffer: the jump page to the
// other slot, a count, and a reversed count written while the command runs
task automatic boot_page_buffer_tests();
    logic [7:0] page[256];
    logic [7:0] none[$];
    logic [7:0] during[$];

    // refused commands, then the golden slot, with the update jump buffered
    make_jump_page(UPDATE_START, page);
    write_buffer(page);
    write_reg(IMG_BUFFER_INDEX, 32'd23);
    boot_command("golden_unverified", GOLDEN_START, 4'd3, none);
    boot_page_slot("golden", GOLDEN_START, 33, 3);
    boot_page_slot("update", UPDATE_START, 34, 1);
    boot_command("update_mid_slot", UPDATE_START + 24'h100, 4'd6, none);
    boot_command("golden_jump", GOLDEN_START, 4'd0, none);
    buffer_kept("golden_jump", page, "jump page to 0x400000 after two refused commands and one accepted");

    // update slot with a count
    foreach (page[i]) page[i] = 8'(i);
    write_buffer(page);
    write_reg(IMG_BUFFER_INDEX, 32'd41);
    boot_command("update_pattern", UPDATE_START, 4'd0, none);
    buffer_kept("update_pattern", page, "bytes 0x00 to 0xFF");

    // golden slot while the host writes the buffer
    foreach (page[i]) page[i] = 8'(255 - i);
    foreach (page[i]) during.push_back(page[i]);
    boot_command("golden_during", GOLDEN_START, 4'd0, during);
    buffer_kept("golden_during", page, "bytes 0xFF to 0x00 written during the command");
endtask

// CRC ranges at the top of the flash. IMG_LENGTH has 25 bits, so the end of
// a range can reach 2^25 and wraps if the sum is kept to that width. A range
// that passes 0xFFFFFF must read back as refused with result 2 at once, with
// both flags, IMG_CRC and the flash left alone. A range that ends on
// 0xFFFFFF itself must run. +crc_range_only=<label> tries that one range
// alone, because an engine that takes a wrapping range stays busy for
// seconds and turns every later command away.
int unsigned flash_selects = 0;

always @(negedge flash_cs_n) flash_selects++;

task automatic crc_refused(string label, logic [23:0] address, logic [24:0] length, logic [31:0] crc_before);
    logic [31:0] status;
    logic [31:0] crc;
    int unsigned selects_before;

    if (plus_string("crc_range_only", label) != label) return;
    selects_before = flash_selects;
    write_reg(IMG_ADDRESS, {8'd0, address});
    write_reg(IMG_LENGTH, {7'd0, length});
    write_reg(IMG_COMMAND, 32'd4);
    read_reg(IMG_STATUS, status);
    read_reg(IMG_CRC, crc);
    #(10000.0);
    tb_check(!status[0] && status[7:4] == 4'd2 && status[1] && status[3] && crc == crc_before &&
             flash_selects == selects_before, {"image_crc_range.", label},
             $sformatf("0x%06h + 0x%07h ends at 0x%07h: IMG_STATUS 0x%08h, IMG_CRC 0x%08h, %0d flash selects",
                       address, length, 26'(address) + 26'(length) - 26'd1, status, crc,
                       flash_selects - selects_before));
endtask

task automatic image_crc_range_tests();
    localparam logic [23:0] TOP_START = 24'hFF_FFF0;
    logic [3:0]  result;
    logic [31:0] status;
    logic [31:0] crc;
    logic [7:0]  bytes[$];
    logic [31:0] blank_crc;
    realtime     deadline;

    // both slots verified first, so that a flag lost on the way shows
    repeat (SLOT_CHECK_BYTES) bytes.push_back(8'hFF);
    blank_crc = crc32(bytes);
    slot_crc(GOLDEN_START, blank_crc, result);
    slot_crc(UPDATE_START, blank_crc, result);
    read_reg(IMG_STATUS, status);
    tb_check(result == 4'd0 && status[1] && status[3], "image_crc_range.slots_verified",
             $sformatf("IMG_STATUS 0x%08h", status));

    // ends exactly at 2^25
    crc_refused("wrap_8M", 24'h80_0000, 25'h180_0000, blank_crc);
    crc_refused("wrap_16", 24'h00_0010, 25'h1FF_FFF0, blank_crc);
    crc_refused("wrap_top", 24'hFF_FFFF, 25'h100_0001, blank_crc);
    crc_refused("wrap_1", 24'h00_0001, 25'h1FF_FFFF, blank_crc);

    // beyond 2^25, and one byte past 0xFFFFFF
    crc_refused("wrap_beyond", 24'hFF_FFFF, 25'h1FF_FFFF, blank_crc);
    crc_refused("over_top", 24'hFF_FFFF, 25'h2, blank_crc);
    crc_refused("over_16M", 24'h00_0001, 25'h100_0000, blank_crc);

    // the last 16 bytes of the flash, which must still run
    bytes.delete();
    for (int i = 0; i < 16; i++) begin
        logic [31:0] word = page_word(50, i / 4);
        flash.memory[{8'd0, TOP_START} + 32'(i)] = word[31 - 8 * (i % 4) -: 8];
        bytes.push_back(word[31 - 8 * (i % 4) -: 8]);
    end
    write_reg(IMG_ADDRESS, {8'd0, TOP_START});
    write_reg(IMG_LENGTH, 32'd16);
    write_reg(IMG_EXPECTED_CRC, crc32(bytes));
    write_reg(IMG_COMMAND, 32'd4);
    deadline = $realtime + 100000.0;
    do read_reg(IMG_STATUS, status); while (status[0] && $realtime < deadline);
    read_reg(IMG_CRC, crc);
    tb_check(!status[0] && status[7:4] == 4'd0 && crc == crc32(bytes) && status[1] && status[3],
             "image_crc_range.top_end",
             $sformatf("0x%06h + 16: IMG_STATUS 0x%08h, IMG_CRC 0x%08h, expected 0x%08h", TOP_START, status, crc,
                       crc32(bytes)));
endtask

task automatic image_start();
    if (plus_flag("image_fallback_tests")) image_fallback_tests();
    if (plus_flag("boot_page_tests")) boot_page_tests();
    if (plus_flag("boot_page_buffer_tests")) boot_page_buffer_tests();
    if (plus_flag("image_crc_range_tests")) image_crc_range_tests();
endtask
