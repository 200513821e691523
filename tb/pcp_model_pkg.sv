// Baselard-PCP reference model
package pcp_model_pkg;

  localparam int MAX_SEGMENTS = 32;
  localparam int CURVES = 7;
  localparam int BANKS = 9;
  localparam int WORDS = 512;
  localparam int GRID_COLUMNS = 31;
  localparam int ZONE_COLUMNS = 30;

  // Register addresses
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_GEOMETRY = 16'h0008;
  localparam bit [15:0] ADDR_WHITE = 16'h000C;
  localparam bit [15:0] ADDR_PEAK_BUDGET = 16'h0010;
  localparam bit [15:0] ADDR_PEAK_GAIN = 16'h0014;
  localparam bit [15:0] ADDR_STATUS = 16'h0018;
  localparam bit [15:0] ADDR_IRQ_STATUS = 16'h001C;
  localparam bit [15:0] ADDR_IRQ_ENABLE = 16'h0020;
  localparam bit [15:0] ADDR_FRAME_COUNT = 16'h0024;
  localparam bit [15:0] ADDR_DROP_COUNT = 16'h0028;
  localparam bit [15:0] ADDR_PERF_PAIRS = 16'h002C;
  localparam bit [15:0] ADDR_PERF_BUSY = 16'h0030;

  // SRAM banks
  localparam int BANK_AGING_R = 0;
  localparam int BANK_AGING_W = 3;
  localparam int BANK_AGING_GAIN = 4;
  localparam int BANK_GAIN_EVEN = 5;
  localparam int BANK_GAIN_ODD = 6;
  localparam int BANK_OFFSET_EVEN = 7;
  localparam int BANK_OFFSET_ODD = 8;

  // Interrupt bits
  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_GEOMETRY = 2;
  localparam int IRQ_BLANKING = 3;
  localparam int IRQ_LOCK_LOST = 4;

  // Outcome of a register access
  typedef enum int {ACCESS_OKAY, ACCESS_VOLATILE, ACCESS_SLVERR} access_t;

  function automatic bit [15:0] curve_address(int curve, int knot, bit second_word);
    return 16'h1000 + 16'(curve * 16'h100) + 16'(knot * 8) + (second_word ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [15:0] sram_address(int bank, int word);
    return 16'h4000 + 16'(bank * 16'h800) + 16'(word * 4);
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] result = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  class pcp_model;
    int segments;

    // Registers
    bit peak_enable;
    bit [1:0] peak_shift;
    bit [11:0] width;
    bit [11:0] height;
    bit [7:0] white_gain;
    bit [7:0] chroma_gain;
    bit [31:0] peak_budget;
    bit [4:0] irq_enable;

    // Curve tables
    bit [15:0] knot_x[CURVES][MAX_SEGMENTS];
    bit [15:0] knot_base[CURVES][MAX_SEGMENTS];
    bit [15:0] knot_slope[CURVES][MAX_SEGMENTS];

    // SRAM contents and the state that survives frames
    bit [31:0] sram[BANKS][WORDS];
    int unsigned peak_gain;

    function new(int segments);
      this.segments = segments;
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < WORDS; w++)
          sram[b][w] = 0;
      reset();
    endfunction

    // Return every register and table to its reset value; SRAMs keep their words
    function void reset();
      peak_enable = 0;
      peak_shift = 0;
      width = 12'd1920;
      height = 12'd1080;
      white_gain = 8'hFF;
      chroma_gain = 8'hFF;
      peak_budget = 32'hFFFF_FFFF;
      irq_enable = 0;
      peak_gain = 256;
      for (int c = 0; c < CURVES; c++)
        for (int i = 0; i < MAX_SEGMENTS; i++) begin
          knot_x[c][i] = 0;
          knot_base[c][i] = 0;
          knot_slope[c][i] = 0;
        end
    endfunction

    function bit [31:0] ctrl_value();
      return {26'd0, peak_shift, 3'd0, peak_enable};
    endfunction

    function bit [31:0] geometry_value();
      return {4'd0, height, 4'd0, width};
    endfunction

    function bit [31:0] white_value();
      return {16'd0, chroma_gain, white_gain};
    endfunction

    function bit [15:0] x_mask(int curve);
      return curve < 3 ? 16'h03FF : 16'hFFFF;
    endfunction

    function bit [15:0] base_mask(int curve);
      return curve < 3 ? 16'hFFFF : 16'h03FF;
    endfunction

    // Decode a knot address; returns 0 when unmapped
    function bit decode_knot(bit [15:0] address, output int curve, output int knot, output bit second_word);
      curve = (int'(address) - 'h1000) >> 8;
      knot = (int'(address) >> 3) & 31;
      second_word = address[2];
      return address >= 16'h1000 && address < 16'h1700 && address[1:0] == 0 && knot < segments;
    endfunction

    // Expected read of an address
    function access_t read(bit [15:0] address, output bit [31:0] data);
      int curve;
      int knot;
      bit second_word;
      data = 0;
      if (address[1:0] != 0)
        return ACCESS_SLVERR;
      if (address >= 16'h4000 && address < 16'h4000 + BANKS * 16'h800) begin
        data = sram[(address - 16'h4000) >> 11][address[10:2]];
        return ACCESS_OKAY;
      end
      if (decode_knot(address, curve, knot, second_word)) begin
        if (second_word)
          data = {knot_slope[curve][knot], knot_base[curve][knot]};
        else
          data = {16'd0, knot_x[curve][knot]};
        return ACCESS_OKAY;
      end
      case (address)
        ADDR_ID: data = 32'h5043_0100 + 32'(segments);
        ADDR_CTRL: data = ctrl_value();
        ADDR_GEOMETRY: data = geometry_value();
        ADDR_WHITE: data = white_value();
        ADDR_PEAK_BUDGET: data = peak_budget;
        ADDR_PEAK_GAIN: data = 32'(peak_gain);
        ADDR_IRQ_ENABLE: data = {27'd0, irq_enable};
        ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_FRAME_COUNT, ADDR_DROP_COUNT, ADDR_PERF_PAIRS, ADDR_PERF_BUSY:
          return ACCESS_VOLATILE;
        default: return ACCESS_SLVERR;
      endcase
      return ACCESS_OKAY;
    endfunction

    // Mirror a host write; returns the expected response
    function access_t write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe);
      int curve;
      int knot;
      bit second_word;
      bit [31:0] value;
      if (address[1:0] != 0)
        return ACCESS_SLVERR;
      if (address >= 16'h4000 && address < 16'h4000 + BANKS * 16'h800) begin
        int bank = (address - 16'h4000) >> 11;
        sram[bank][address[10:2]] = merge_bytes(sram[bank][address[10:2]], data, strobe);
        return ACCESS_OKAY;
      end
      if (decode_knot(address, curve, knot, second_word)) begin
        if (second_word) begin
          value = merge_bytes({knot_slope[curve][knot], knot_base[curve][knot]}, data, strobe);
          knot_base[curve][knot] = value[15:0] & base_mask(curve);
          knot_slope[curve][knot] = value[31:16];
        end else begin
          value = merge_bytes({16'd0, knot_x[curve][knot]}, data, strobe);
          knot_x[curve][knot] = value[15:0] & x_mask(curve);
        end
        return ACCESS_OKAY;
      end
      case (address)
        ADDR_CTRL: begin
          value = merge_bytes(ctrl_value(), data, strobe);
          peak_enable = value[0];
          peak_shift = value[5:4];
        end
        ADDR_GEOMETRY: begin
          value = merge_bytes(geometry_value(), data, strobe);
          width = value[11:0];
          height = value[27:16];
        end
        ADDR_WHITE: begin
          value = merge_bytes(white_value(), data, strobe);
          white_gain = value[7:0];
          chroma_gain = value[15:8];
        end
        ADDR_PEAK_BUDGET: peak_budget = merge_bytes(peak_budget, data, strobe);
        ADDR_IRQ_ENABLE: begin
          value = merge_bytes({27'd0, irq_enable}, data, strobe);
          irq_enable = value[4:0];
        end
        ADDR_ID, ADDR_PEAK_GAIN, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_FRAME_COUNT, ADDR_DROP_COUNT,
        ADDR_PERF_PAIRS, ADDR_PERF_BUSY: ;
        default: return ACCESS_SLVERR;
      endcase
      return ACCESS_OKAY;
    endfunction

    // Evaluate one piecewise-linear curve
    function int unsigned curve_eval(int curve, int unsigned code);
      int k = 0;
      longint unsigned offset;
      longint unsigned result;
      for (int i = 1; i < segments; i++)
        if (knot_x[curve][i] <= code)
          k = i;
      offset = code >= knot_x[curve][k] ? code - knot_x[curve][k] : 0;
      if (curve < 3) begin
        result = knot_base[curve][k] + ((longint'(knot_slope[curve][k]) * offset) >> 4);
        return result > 65535 ? 65535 : int'(result);
      end
      result = knot_base[curve][k] + ((longint'(knot_slope[curve][k]) * offset) >> 16);
      return result > 1023 ? 1023 : int'(result);
    endfunction

    function int grid_byte(int bank_even, int gx, int gy, int color, bit signed_value);
      int bank = bank_even + (gy & 1);
      bit [31:0] word = sram[bank][(gy >> 1) * GRID_COLUMNS + gx];
      bit [7:0] value = word[8*color +: 8];
      return signed_value ? int'($signed(value)) : int'(value);
    endfunction

    // Process one pair: compensated values per pixel and colour, and the output pixels
    function void process_pair(bit [29:0] pixel0, bit [29:0] pixel1, int x0, int y,
                               output bit [39:0] out0, output bit [39:0] out1,
                               output int unsigned compensated[2][4]);
      int zone = (y >> 6) * ZONE_COLUMNS + (x0 >> 6);
      int gx = x0 >> 6;
      int gy = y >> 6;
      int fy = y & 63;
      for (int p = 0; p < 2; p++) begin
        bit [29:0] pixel = p == 0 ? pixel0 : pixel1;
        int unsigned linear[3];
        int unsigned minimum;
        int unsigned value[4];
        int fx = (x0 & 63) + p;
        bit [39:0] out;

        // Degamma
        for (int c = 0; c < 3; c++)
          linear[c] = curve_eval(c, pixel[29 - 10*c -: 10]);

        // White extraction and gamut compression
        minimum = linear[0];
        if (linear[1] < minimum)
          minimum = linear[1];
        if (linear[2] < minimum)
          minimum = linear[2];
        value[3] = (minimum * (white_gain + 1)) >> 8;
        for (int c = 0; c < 3; c++)
          value[c] = ((linear[c] - value[3]) * (chroma_gain + 1)) >> 8;

        // Demura and zone gain
        for (int c = 0; c < 4; c++) begin
          longint gain_left;
          longint gain_right;
          longint offset_left;
          longint offset_right;
          longint gain_demura;
          longint offset_demura;
          longint zone_gain;
          longint gain;
          longint result;
          gain_left = grid_byte(BANK_GAIN_EVEN, gx, gy, c, 0) * (64 - fy) + grid_byte(BANK_GAIN_EVEN, gx, gy + 1, c, 0) * fy;
          gain_right = grid_byte(BANK_GAIN_EVEN, gx + 1, gy, c, 0) * (64 - fy) + grid_byte(BANK_GAIN_EVEN, gx + 1, gy + 1, c, 0) * fy;
          offset_left = grid_byte(BANK_OFFSET_EVEN, gx, gy, c, 1) * (64 - fy) + grid_byte(BANK_OFFSET_EVEN, gx, gy + 1, c, 1) * fy;
          offset_right = grid_byte(BANK_OFFSET_EVEN, gx + 1, gy, c, 1) * (64 - fy) + grid_byte(BANK_OFFSET_EVEN, gx + 1, gy + 1, c, 1) * fy;
          gain_demura = gain_left * (64 - fx) + gain_right * fx;
          offset_demura = offset_left * (64 - fx) + offset_right * fx;
          zone_gain = (longint'(sram[BANK_AGING_GAIN][zone][8*c +: 8]) * peak_gain) >> 8;
          gain = ((gain_demura >> 8) * zone_gain) >> 8;
          result = ((longint'(value[c]) * gain) >> 10) + (offset_demura >>> 8);
          compensated[p][c] = result < 0 ? 0 : result > 65535 ? 65535 : int'(result);
        end

        // Regamma
        for (int c = 0; c < 4; c++)
          out[39 - 10*c -: 10] = 10'(curve_eval(3 + c, compensated[p][c]));
        if (p == 0)
          out0 = out;
        else
          out1 = out;
      end
    endfunction

    // Process a frame given as lines of pairs; updates the stress sums and returns the frame load
    function longint unsigned process_frame(ref bit [59:0] pairs[$], ref int line_pairs[$],
                                            ref bit [79:0] result[$]);
      longint unsigned load = 0;
      int index = 0;
      result.delete();
      foreach (line_pairs[y])
        for (int i = 0; i < line_pairs[y]; i++) begin
          bit [39:0] out0;
          bit [39:0] out1;
          int unsigned compensated[2][4];
          int unsigned pair_load = 0;
          int zone = (y >> 6) * ZONE_COLUMNS + ((2 * i) >> 6);
          process_pair(pairs[index][29:0], pairs[index][59:30], 2 * i, y, out0, out1, compensated);
          result.push_back({out1, out0});
          index++;

          // Stress and load
          for (int c = 0; c < 4; c++) begin
            longint unsigned sum = sram[BANK_AGING_R + c][zone];
            sum += (compensated[0][c] + compensated[1][c]) >> 8;
            sram[BANK_AGING_R + c][zone] = sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(sum);
            pair_load += compensated[0][c] + compensated[1][c];
          end
          load += pair_load >> 8;
        end
      return load > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : load;
    endfunction

    // Peak gain update at a completed frame
    function void complete_frame(longint unsigned load);
      int target;
      if (!peak_enable) begin
        peak_gain = 256;
        return;
      end
      target = load <= peak_budget ? 256 : int'((longint'(peak_budget) * 256) / load);
      peak_gain = int'(peak_gain) + ((target - int'(peak_gain)) >>> peak_shift);
    endfunction
  endclass

endpackage
