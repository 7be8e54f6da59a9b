// Image update with jump pages, an interrupted update and a disturbed slot

// Jump page as the interface gives it: padding, preamble, control register 0
// cleared, then JUMP with the flash read opcode and the 24-bit target
function automatic logic [7:0] jump_byte(logic [23:0] target, int index);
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
        write_reg(IMG_BUFFER_DATA, {jump_byte(target, 4 * w), jump_byte(target, 4 * w + 1),
                                    jump_byte(target, 4 * w + 2), jump_byte(target, 4 * w + 3)});
endtask

function automatic bit sector_zero_jumps_to(logic [23:0] target);
    for (int i = 0; i < 256; i++) if (flash.read_byte(i) != jump_byte(target, i)) return 1'b0;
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

task automatic image_start();
    if (plus_flag("image_fallback_tests")) image_fallback_tests();
endtask
