// Self-test of the reference model against hand-worked cases
module tench_model_selftest;
  import tench_model_pkg::*;

  localparam logic [39:0] OutBase = 40'h10_0000_0000;
  localparam logic [39:0] MetaBase = 40'h20_0000_0000;

  class model_selftest;

    tench_model model;
    int failures = 0;
    int checks = 0;
    int seam_points = 0;
    int unsigned random_state = 32'h1234_5678;

    // frame under test
    int rates[32][32];
    int offsets[32][32];
    int bin_count;
    logic [31:0] samples[int];
    logic [31:0] image[int];
    bit coded_seen[int];

    function void check(bit condition, string what);
      checks++;
      if (!condition) begin
        failures++;
        $error("selftest: %s", what);
      end
    endfunction

    function logic [31:0] next_random();
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      return random_state;
    endfunction

    function int sample_key(int rx, int ry, int i, int j);
      return (32 * ry + rx) * 4096 + 64 * j + i;
    endfunction

    function logic [31:0] sample_at(int rx, int ry, int i, int j);
      int key;
      key = sample_key(rx, ry, i, j);
      return samples.exists(key) ? samples[key] : 32'h0;
    endfunction

    function logic [31:0] pixel_at(int rx, int ry, int x, int y);
      int key;
      key = sample_key(rx, ry, x, y);
      if (!image.exists(key)) begin
        check(0, $sformatf("no output for region (%0d,%0d) pixel (%0d,%0d)", rx, ry, x, y));
        return 32'h0;
      end
      return image[key];
    endfunction

    function int rate_size(int rate);
      return rate == 0 ? 16 : rate == 1 ? 4 : 1;
    endfunction

    // ---------------------------------------------------------------------
    // Frame set-up and traffic

    // Places regions in raster order, each aligned to its size, and starts
    // every region row on a bin boundary.
    function void place_regions(int width, int height);
      int unit;
      unit = 0;
      for (int ry = 0; ry < height; ry++) begin
        if (unit % 16 != 0)
          unit += 16 - unit % 16;
        for (int rx = 0; rx < width; rx++) begin
          if (unit % rate_size(rates[ry][rx]) != 0)
            unit += rate_size(rates[ry][rx]) - unit % rate_size(rates[ry][rx]);
          offsets[ry][rx] = unit;
          unit += rate_size(rates[ry][rx]);
        end
      end
      bin_count = (unit + 15) / 16;
    endfunction

    function void start_frame(int width, int height);
      logic [63:0] word;
      int region;
      model = new();
      samples.delete();
      image.delete();
      coded_seen.delete();
      place_regions(width, height);

      // map through the window
      for (int w = 0; w < 256; w++) begin
        word = '0;
        for (int k = 0; k < 4; k++) begin
          region = 4 * w + k;
          if (region % 32 < width && region / 32 < height)
            word[16*k +: 16] = {14'(offsets[region / 32][region % 32]), 2'(rates[region / 32][region % 32])};
        end
        model.lite_write(12'(32'h800 + 8 * w), word[31:0], 4'hF);
        model.lite_write(12'(32'h804 + 8 * w), word[63:32], 4'hF);
      end

      // settings and the first swap
      model.lite_write(12'h008, 32'((height - 1) << 8 | (width - 1)), 4'hF);
      model.lite_write(12'h00C, OutBase[31:0], 4'hF);
      model.lite_write(12'h010, 32'(OutBase[39:32]), 4'hF);
      model.lite_write(12'h014, MetaBase[31:0], 4'hF);
      model.lite_write(12'h018, 32'(MetaBase[39:32]), 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
    endfunction

    function void send_quad(int rx, int ry, int qx, int qy, logic [3:0] mask, logic [127:0] color);
      model.fragment(2'd0, 5'(rx), 5'(ry), 5'(qx), 5'(qy), mask, color);
    endfunction

    function void send_command(logic [1:0] command);
      model.fragment(command, 5'd0, 5'd0, 5'd0, 5'd0, 4'd0, 128'd0);
    endfunction

    function void send_region(int rx, int ry);
      int half;
      logic [127:0] color;
      half = 32 >> (rates[ry][rx] == 3 ? 2 : rates[ry][rx]);
      for (int qy = 0; qy < half; qy++)
        for (int qx = 0; qx < half; qx++) begin
          for (int k = 0; k < 4; k++)
            color[32*k +: 32] = sample_at(rx, ry, 2 * qx + k % 2, 2 * qy + k / 2);
          send_quad(rx, ry, qx, qy, 4'hF, color);
        end
    endfunction

    // Every region's samples, bin by bin, then the frame end.
    function void send_frame(int width, int height);
      for (int b = 0; b < bin_count; b++) begin
        for (int ry = 0; ry < height; ry++)
          for (int rx = 0; rx < width; rx++)
            if (offsets[ry][rx] >> 4 == b)
              send_region(rx, ry);
        send_command(2'd1);
      end
      send_command(2'd2);
    endfunction

    // ---------------------------------------------------------------------
    // Output decoding, written apart from the model's coder

    function void decode_block(axi_write_t request, output logic [31:0] pixels[16]);
      int widths[4];
      int position;
      int delta;
      if (request.len == 1) begin
        for (int k = 0; k < 8; k++) begin
          pixels[k] = request.beat0[32*k +: 32];
          pixels[k + 8] = request.beat1[32*k +: 32];
        end
        return;
      end
      for (int c = 0; c < 4; c++)
        widths[c] = int'(request.beat0[32 + 4*c +: 4]);
      pixels[0] = request.beat0[31:0];
      position = 48;
      for (int k = 1; k < 16; k++)
        for (int c = 0; c < 4; c++) begin
          delta = 0;
          for (int b = 0; b < widths[c]; b++)
            delta += int'(request.beat0[position + b]) << b;
          if (widths[c] > 0 && request.beat0[position + widths[c] - 1])
            delta -= 1 << widths[c];
          position += widths[c];
          pixels[k][8*c +: 8] = 8'(int'(pixels[0][8*c +: 8]) + delta);
        end
    endfunction

    function void collect_output();
      logic [31:0] pixels[16];
      logic [39:0] relative;
      int region;
      int block;
      while (model.expected.size() > 0) begin
        axi_write_t request;
        request = model.expected.pop_front();
        if (request.addr >= MetaBase) begin
          relative = request.addr - MetaBase;
          region = int'(relative / 32);
          check(request.len == 0, "metadata write of more than one beat");
          for (int b = 0; b < 256; b++)
            check(coded_seen.exists(region * 256 + b) && request.beat0[b] == coded_seen[region * 256 + b],
                  $sformatf("metadata bit %0d of region %0d", b, region));
          continue;
        end
        relative = request.addr - OutBase;
        region = int'(relative / 16384);
        block = int'(relative / 64) % 256;
        coded_seen[region * 256 + block] = request.len == 0;
        decode_block(request, pixels);
        for (int k = 0; k < 16; k++)
          image[region * 4096 + 64 * (4 * (block / 16) + k / 4) + 4 * (block % 16) + k % 4] = pixels[k];
      end
    endfunction

    // ---------------------------------------------------------------------
    // Blending

    function void test_blend();
      int product;
      int rounded;
      logic [31:0] result;

      // typed examples
      check(tench_model::blend(32'h8040_2010, 32'hFF10_2030) == 32'hFF10_2030, "blend a = 255");
      check(tench_model::blend(32'h80FE_1020, 32'h0005_0505) == 32'h80FF_1525, "blend a = 0 with saturation");
      check(tench_model::blend(32'hC8C8_C8C8, 32'h8064_6464) == 32'hE4C8_C8C8, "blend a = 128");
      check(tench_model::blend(32'hFFFF_FFFF, 32'h80FF_FFFF) == 32'hFFFF_FFFF, "blend saturation");
      check(tench_model::blend(32'h00FF_FFFF, 32'h01FF_0000) == 32'h01FF_FEFE, "blend a = 1");
      check(tench_model::blend(32'h0000_0102, 32'h8000_0000) == 32'h8000_0001, "blend rounding near one half");

      // round(x / 255) over every product
      for (int dst = 0; dst < 256; dst++)
        for (int alpha = 0; alpha < 256; alpha++) begin
          product = dst * (255 - alpha);
          rounded = product / 255 + (2 * (product % 255) > 255 ? 1 : 0);
          result = tench_model::blend({4{8'(dst)}}, {8'(alpha), 24'h0});
          check(result == {8'(alpha + rounded), {3{8'(rounded)}}},
                $sformatf("round of %0d x %0d / 255", dst, 255 - alpha));
        end
    endfunction

    // ---------------------------------------------------------------------
    // Block coding

    function int closed_form_width(int delta);
      if (delta == 0)
        return 0;
      if (delta > 0)
        return $clog2(delta + 1) + 1;
      return $clog2(-delta) + 1;
    endfunction

    function void test_code_block();
      logic [31:0] pixels[16];
      logic [31:0] decoded[16];
      logic [255:0] beat0;
      logic [255:0] beat1;
      bit coded;
      axi_write_t request;
      int field;

      // flat block
      foreach (pixels[k])
        pixels[k] = 32'h1234_5678;
      tench_model::code_block(pixels, coded, beat0, beat1);
      check(coded && beat0 == 256'h1234_5678, "flat block");

      // known deltas: red +1 at pixel 1, green -1 at pixel 2
      foreach (pixels[k])
        pixels[k] = 32'h1122_3344;
      pixels[1] = 32'h1122_3345;
      pixels[2] = 32'h1122_3244;
      tench_model::code_block(pixels, coded, beat0, beat1);
      check(coded && beat0 == 256'h0021_0012_1122_3344, "block with two small deltas");

      // red ramp, width 5
      foreach (pixels[k])
        pixels[k] = {24'h0A0B0C, 8'(k)};
      tench_model::code_block(pixels, coded, beat0, beat1);
      check(coded && beat0[47:32] == 16'h0005, "ramp widths");
      for (int k = 1; k < 16; k++)
        check(beat0[48 + 5 * (k - 1) +: 5] == 5'(k), $sformatf("ramp field %0d", k));
      check(beat0[255:48 + 75] == '0, "ramp unused bits");

      // Wt = 13 is coded, Wt = 14 goes raw
      foreach (pixels[k])
        pixels[k] = 32'h8080_8000;
      pixels[3][7:0] = 8'd255;
      pixels[9][15:8] = 8'h87;
      tench_model::code_block(pixels, coded, beat0, beat1);
      check(coded && beat0[47:32] == 16'h0049, "widths 9 and 4 make a coded block");
      pixels[11][23:16] = 8'h7F;
      tench_model::code_block(pixels, coded, beat0, beat1);
      check(!coded, "widths 9, 4 and 1 make a raw block");
      for (int k = 0; k < 8; k++) begin
        check(beat0[32*k +: 32] == pixels[k], $sformatf("raw beat 0 pixel %0d", k));
        check(beat1[32*k +: 32] == pixels[k + 8], $sformatf("raw beat 1 pixel %0d", k + 8));
      end

      // width rule over the whole delta range
      for (int delta = -256; delta < 256; delta++)
        check(tench_model::delta_width(delta) == closed_form_width(delta), $sformatf("width of %0d", delta));
      check(closed_form_width(-1) == 1 && closed_form_width(1) == 2 && closed_form_width(127) == 8
            && closed_form_width(128) == 9 && closed_form_width(-128) == 8 && closed_form_width(-129) == 9
            && closed_form_width(255) == 9 && closed_form_width(-255) == 9, "width boundaries");
      for (int delta = -255; delta < 256; delta++) begin
        foreach (pixels[k])
          pixels[k] = {24'h5A5A5A, delta < 0 ? 8'd255 : 8'd0};
        pixels[5][7:0] = 8'(int'(pixels[0][7:0]) + delta);
        tench_model::code_block(pixels, coded, beat0, beat1);
        field = int'(beat0[35:32]);
        check(coded && field == closed_form_width(delta), $sformatf("coded width of %0d", delta));
        request = '{addr: '0, len: 0, beat0: beat0, beat1: beat1};
        decode_block(request, decoded);
        check(decoded == pixels, $sformatf("decoded delta %0d", delta));
      end

      // random blocks decode back
      for (int n = 0; n < 2000; n++) begin
        pixels[0] = next_random();
        for (int k = 1; k < 16; k++)
          pixels[k] = pixels[0] ^ (next_random() & (n % 3 == 0 ? 32'hFFFF_FFFF : n % 3 == 1 ? 32'h0303_0103 : 32'h0F00_0001));
        tench_model::code_block(pixels, coded, beat0, beat1);
        request = '{addr: '0, len: coded ? 0 : 1, beat0: beat0, beat1: beat1};
        decode_block(request, decoded);
        check(decoded == pixels, "random block round trip");
      end
    endfunction

    // ---------------------------------------------------------------------
    // Packed address and bank mapping

    function void test_addresses();
      int address;
      bit used[4][256];
      int words;

      address = tench_model::packed_address(16, 0, 3, 2);
      check(address == 1091 && tench_model::bank_of(3, 2) == 3 && tench_model::bank_address(address) == 16,
            "full-rate address");
      address = tench_model::packed_address(20, 1, 5, 3);
      check(address == 1333 && tench_model::bank_of(5, 3) == 3 && tench_model::bank_address(address) == 77,
            "half-rate address");
      address = tench_model::packed_address(7, 2, 7, 7);
      check(address == 511 && tench_model::bank_of(7, 7) == 1 && tench_model::bank_address(address) == 127,
            "quarter-rate address");

      // every bin of one rate fills each bank word exactly once
      for (int rate = 0; rate < 3; rate++) begin
        foreach (used[b, a])
          used[b][a] = 0;
        words = 0;
        for (int offset = 0; offset < 16; offset += rate_size(rate))
          for (int qy = 0; qy < 32 >> rate; qy++)
            for (int qx = 0; qx < 32 >> rate; qx++) begin
              address = tench_model::packed_address(offset + 16 * 5, rate, qx, qy);
              check(address >> 10 == 5, "address outside its bin");
              check(!used[tench_model::bank_of(qx, qy)][tench_model::bank_address(address)], "bank word used twice");
              used[tench_model::bank_of(qx, qy)][tench_model::bank_address(address)] = 1;
              words++;
            end
        check(words == 1024, "bin word count");
      end
    endfunction

    // ---------------------------------------------------------------------
    // Upscaling

    function void test_full_rate();
      rates[0][0] = 0;
      start_frame(1, 1);
      for (int j = 0; j < 64; j++)
        for (int i = 0; i < 64; i++)
          samples[sample_key(0, 0, i, j)] = (i + j) % 5 == 0 ? next_random() : {4{8'(i + 2 * j)}};
      send_frame(1, 1);
      collect_output();
      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++)
          check(pixel_at(0, 0, x, y) == sample_at(0, 0, x, y), $sformatf("full rate pixel (%0d,%0d)", x, y));
    endfunction

    // A half-rate region of 200 amid full-rate regions of 100.
    function void test_half_between_constants();
      logic [31:0] want;
      for (int ry = 0; ry < 3; ry++)
        for (int rx = 0; rx < 3; rx++)
          rates[ry][rx] = rx == 1 && ry == 1 ? 1 : 0;
      start_frame(3, 3);
      for (int ry = 0; ry < 3; ry++)
        for (int rx = 0; rx < 3; rx++)
          for (int j = 0; j < 64; j++)
            for (int i = 0; i < 64; i++)
              samples[sample_key(rx, ry, i, j)] = rx == 1 && ry == 1 ? 32'hC8C8_C8C8 : 32'h6464_6464;
      send_frame(3, 3);
      collect_output();
      for (int ry = 0; ry < 3; ry++)
        for (int rx = 0; rx < 3; rx++)
          for (int y = 0; y < 64; y++)
            for (int x = 0; x < 64; x++) begin
              if (rx != 1 || ry != 1)
                want = 32'h6464_6464;
              else if (x == 0 && y == 0)
                want = 32'h7D7D_7D7D;
              else if (x == 0 || y == 0)
                want = 32'h9696_9696;
              else
                want = 32'hC8C8_C8C8;
              check(pixel_at(rx, ry, x, y) == want, $sformatf("half amid full: region (%0d,%0d) pixel (%0d,%0d)", rx, ry, x, y));
            end
    endfunction

    // Half rate with a quarter-rate right neighbor; the region above is 90.
    function void test_worked_example();
      int column[int];
      int want[8];
      rates[0][0] = 0;
      rates[0][1] = 0;
      rates[1][0] = 1;
      rates[1][1] = 2;
      start_frame(2, 2);
      for (int j = 0; j < 64; j++)
        for (int i = 0; i < 64; i++)
          samples[sample_key(0, 0, i, j)] = {4{8'd90}};
      column[0] = 77;
      column[1] = 31;
      column[2] = 99;
      column[3] = 40;
      for (int j = 0; j < 32; j++)
        samples[sample_key(0, 1, 31, j)] = {4{8'(column.exists(j) ? column[j] : 40)}};
      send_frame(2, 2);
      collect_output();

      // rows 0 to 7 of the last pixel column
      want = '{75, 61, 46, 31, 33, 36, 38, 40};
      for (int y = 0; y < 8; y++)
        check(pixel_at(0, 1, 63, y) == {4{8'(want[y])}}, $sformatf("worked example row %0d", y));
    endfunction

    // Ramps across a lone quarter-rate region: the first sample repeats at
    // the frame's left and top edges.
    function void test_frame_edges();
      for (int direction = 0; direction < 2; direction++) begin
        rates[0][0] = 2;
        start_frame(1, 1);
        for (int j = 0; j < 16; j++)
          for (int i = 0; i < 16; i++)
            samples[sample_key(0, 0, i, j)] = {4{8'(16 * (direction == 0 ? i : j))}};
        send_frame(1, 1);
        collect_output();
        for (int y = 0; y < 64; y++)
          for (int x = 0; x < 64; x++)
            check(pixel_at(0, 0, x, y) == {4{8'((direction == 0 ? x : y) < 3 ? 0 : 4 * ((direction == 0 ? x : y) - 3))}},
                  $sformatf("frame edge ramp %0d pixel (%0d,%0d)", direction, x, y));
      end
    endfunction

    function void fill_random(int width, int height);
      for (int ry = 0; ry < height; ry++)
        for (int rx = 0; rx < width; rx++)
          for (int j = 0; j < 64; j++)
            for (int i = 0; i < 64; i++)
              samples[sample_key(rx, ry, i, j)] = next_random();
    endfunction

    // A half-rate region of 0 right of a quarter-rate region whose last
    // column starts 10, 21: its left edge interpolates the coarser column.
    function void test_coarser_left();
      int want[8];
      rates[0][0] = 2;
      rates[0][1] = 1;
      start_frame(2, 1);
      samples[sample_key(0, 0, 15, 0)] = {4{8'd10}};
      for (int j = 1; j < 16; j++)
        samples[sample_key(0, 0, 15, j)] = {4{8'd21}};
      send_frame(2, 1);
      collect_output();
      want = '{5, 5, 5, 5, 6, 8, 9, 11};
      for (int y = 0; y < 8; y++)
        check(pixel_at(1, 0, 0, y) == {4{8'(want[y])}}, $sformatf("coarser left neighbor row %0d", y));
      check(pixel_at(1, 0, 1, 5) == 32'h0, "coarser left neighbor, second column");
    endfunction

    // Regions are evicted at the bin end of the bin that holds their offset,
    // and the walk starts again at region 0 after a frame end.
    function void test_eviction_walk();
      model = new();
      model.lite_write(12'h800, {14'd4, 2'd1, 14'd0, 2'd1}, 4'hF);
      model.lite_write(12'h804, {14'd48, 2'd2, 14'd16, 2'd0}, 4'hF);
      model.lite_write(12'h008, 32'h0000_0003, 4'hF);
      model.lite_write(12'h00C, OutBase[31:0], 4'hF);
      model.lite_write(12'h010, 32'(OutBase[39:32]), 4'hF);
      model.lite_write(12'h014, MetaBase[31:0], 4'hF);
      model.lite_write(12'h018, 32'(MetaBase[39:32]), 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      for (int frame = 0; frame < 2; frame++) begin
        send_command(2'd1);
        check(model.expected.size() == 2 * 257, "bin 0 evicts two half-rate regions");
        check(model.expected[256].addr == MetaBase && model.expected[513].addr == MetaBase + 40'd32, "bin 0 regions");
        send_command(2'd1);
        check(model.expected.size() == 3 * 257, "bin 1 evicts the full-rate region");
        send_command(2'd1);
        check(model.expected.size() == 3 * 257, "bin 2 is empty");
        send_command(2'd1);
        check(model.expected.size() == 4 * 257 && model.expected[4 * 257 - 1].addr == MetaBase + 40'd96,
              "bin 3 evicts the quarter-rate region");
        send_command(2'd1);
        check(model.expected.size() == 4 * 257, "nothing left after the last region");
        send_command(2'd2);
        model.expected.delete();
      end
    endfunction

    // Every pair of rates, in both orders, across vertical and horizontal
    // seams, with and without a region above or to the left.
    function void test_seams();
      int total;
      for (int first = 0; first < 3; first++)
        for (int second = 0; second < 3; second++)
          for (int across = 0; across < 2; across++) begin
            for (int ry = 0; ry < 2; ry++)
              for (int rx = 0; rx < 2; rx++)
                rates[ry][rx] = (across == 0 ? rx : ry) == 0 ? first : second;
            start_frame(2, 2);
            model.check_seams = 1;
            fill_random(2, 2);
            send_frame(2, 2);
            seam_points += model.seam_checks;
            check(model.seam_checks == 260 && model.seam_mismatches == 0,
                  $sformatf("seams of rates %0d and %0d, %s: %0d of %0d differ", first, second,
                            across == 0 ? "left to right" : "top to bottom", model.seam_mismatches, model.seam_checks));
            check(model.arithmetic_errors == 0, "upscaler arithmetic");
          end

      // random rates, reserved code included, over larger frames
      for (int n = 0; n < 12; n++) begin
        for (int ry = 0; ry < 4; ry++)
          for (int rx = 0; rx < 5; rx++)
            rates[ry][rx] = int'(next_random() >> 13) % 4;
        start_frame(5, 4);
        model.check_seams = 1;
        fill_random(5, 4);
        send_frame(5, 4);
        seam_points += model.seam_checks;
        total = 65 * (4 * 4 + 3 * 5);
        check(model.seam_checks == total && model.seam_mismatches == 0,
              $sformatf("seams of random frame %0d: %0d of %0d differ", n, model.seam_mismatches, model.seam_checks));
        check(model.arithmetic_errors == 0, "upscaler arithmetic");
        check(model.expected.size() == 20 * 257, "writes of a 5 x 4 frame");
      end
    endfunction

    // ---------------------------------------------------------------------
    // Blend order, written state and output addresses

    function void test_tile_store();
      axi_write_t request;
      rates[0][0] = 0;
      rates[0][1] = 0;
      start_frame(2, 1);

      // bin 0: two quads to one word, then a quad of bin 1, which is dropped
      send_quad(0, 0, 0, 0, 4'b0101, {4{32'h8040_4040}});
      send_quad(0, 0, 0, 0, 4'b0011, {4{32'h8020_2020}});
      send_quad(1, 0, 0, 0, 4'b1111, {4{32'hFFFF_FFFF}});
      check(model.drop_count == 1, "quad of the next bin dropped");
      send_command(2'd1);

      // bin 1 writes one word only
      send_quad(1, 0, 1, 1, 4'b1000, {4{32'hFF11_2233}});
      send_command(2'd1);
      send_command(2'd2);

      check(model.expected.size() == 2 * 257, "writes of two regions");
      for (int block = 0; block < 256; block++) begin
        check(model.expected[block].addr == OutBase + 40'(block) * 40'd64, "block order of region 0");
        check(model.expected[257 + block].addr == OutBase + 40'(256 + block) * 40'd64, "block order of region 1");
      end
      check(model.expected[256].addr == MetaBase && model.expected[513].addr == MetaBase + 40'd32,
            "metadata after each region");
      collect_output();
      check(pixel_at(0, 0, 0, 0) == 32'hC040_4040, "sample 0 blended twice");
      check(pixel_at(0, 0, 1, 0) == 32'h8020_2020, "sample 1 blended once");
      check(pixel_at(0, 0, 0, 1) == 32'h8040_4040, "sample 2 blended once");
      check(pixel_at(0, 0, 1, 1) == 32'h0, "sample 3 never covered");
      check(pixel_at(1, 0, 3, 3) == 32'hFF11_2233, "bin 1 sample");
      check(pixel_at(1, 0, 0, 0) == 32'h0, "word written only by the previous bin reads black");

      // slot addresses wrap at 2^40
      model = new();
      model.lite_write(12'h800, {14'd16, 2'd0, 14'd0, 2'd0}, 4'hF);
      model.lite_write(12'h804, 32'h0, 4'hF);
      model.lite_write(12'h008, 32'h0001, 4'hF);
      model.lite_write(12'h00C, 32'hFFFF_FFC0, 4'hF);
      model.lite_write(12'h010, 32'hFF, 4'hF);
      model.lite_write(12'h014, 32'hFFFF_FFE0, 4'hF);
      model.lite_write(12'h018, 32'hFF, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      send_command(2'd1);
      send_command(2'd1);
      check(model.expected.size() == 514, "writes of the wrapping frame");
      request = model.expected[257];
      check(request.addr == 40'h00_0000_3FC0 && request.len == 0, "slot address wraps");
      check(model.expected[256].addr == 40'hFF_FFFF_FFE0, "metadata address of region 0");
      check(model.expected[513].addr == 40'h00_0000_0000, "metadata address wraps");
      check(model.expected[513].beat0 == {256{1'b1}}, "black blocks are coded");
    endfunction

    // ---------------------------------------------------------------------
    // Registers, swap and map window

    function void test_registers();
      model = new();
      check(model.lite_read(12'h000) == 32'h0, "CTRL after reset");
      check(model.lite_read(12'h004) == 32'h20, "STATUS after reset");
      check(model.lite_read(12'h008) == 32'h1F1F, "FRAME after reset");
      for (int a = 'h00C; a < 'h030; a += 4)
        check(model.lite_read(12'(a)) == 32'h0, $sformatf("register 0x%03x after reset", a));

      // strobes and field masks
      model.lite_write(12'h008, 32'h0000_0203, 4'b0001);
      check(model.lite_read(12'h008) == 32'h1F03, "FRAME low byte only");
      model.lite_write(12'h008, 32'hFFFF_0100, 4'b0010);
      check(model.lite_read(12'h008) == 32'h0103, "FRAME second byte only");
      model.lite_write(12'h008, 32'hFFFF_FFFF, 4'b1111);
      check(model.lite_read(12'h008) == 32'h1F1F, "FRAME fields");
      model.lite_write(12'h00C, 32'hFFFF_FFFF, 4'hF);
      model.lite_write(12'h010, 32'hFFFF_FFFF, 4'hF);
      model.lite_write(12'h014, 32'hFFFF_FFFF, 4'hF);
      model.lite_write(12'h018, 32'hFFFF_FFFF, 4'hF);
      check(model.lite_read(12'h00C) == 32'hFFFF_FFC0 && model.lite_read(12'h010) == 32'hFF
            && model.lite_read(12'h014) == 32'hFFFF_FFE0 && model.lite_read(12'h018) == 32'hFF, "base fields");
      model.lite_write(12'h01C, 32'hFFFF_FFFF, 4'hF);
      model.lite_write(12'h020, 32'hFFFF_FFFF, 4'hF);
      check(model.lite_read(12'h01C) == 32'h0 && model.lite_read(12'h020) == 32'h0, "unlisted and read-only addresses");
      model.lite_write(12'h000, 32'h1, 4'b1110);
      check(model.lite_read(12'h004) == 32'h20, "CTRL write without its byte strobe");

      // window: low half held, high half writes the unused map
      model.lite_write(12'h818, 32'hAAAA_5555, 4'h0);
      model.lite_write(12'h82C, 32'h1234_5678, 4'h0);
      check(model.maps[1][5] == 64'h1234_5678_AAAA_5555 && model.maps[0][5] == 64'h0, "window writes map 1");
      check(model.maps[1][3] == 64'h0, "low half alone writes nothing");
      check(model.lite_read(12'h82C) == 32'h0, "window reads 0");

      // first swap takes effect at once
      model.lite_write(12'h800, {14'd0, 2'd2, 14'd0, 2'd0}, 4'hF);
      model.lite_write(12'h804, 32'h0, 4'hF);
      model.lite_write(12'h008, 32'h0000_0001, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      check(model.lite_read(12'h004) == 32'h2E, "STATUS after the first swap");
      check(model.lite_read(12'h000) == 32'h0, "CTRL after the first swap");
      check(model.lite_read(12'h028) == 32'h0, "first swap is not a frame end");

      // next map goes to map 0 while the lookup uses map 1
      model.lite_write(12'h800, {14'd0, 2'd0, 14'd0, 2'd0}, 4'hF);
      model.lite_write(12'h804, 32'h0, 4'hF);
      check(model.maps[0][0] == 64'h0 && model.maps[1][0] == 64'h2_0000, "next map written apart");
      model.lite_write(12'h008, 32'h0000_0000, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      check(model.lite_read(12'h004) == 32'h0F && model.lite_read(12'h000) == 32'h1, "swap pending");
      model.lite_write(12'h000, 32'h1, 4'hF);
      model.lite_write(12'h000, 32'h0, 4'hF);
      check(model.lite_read(12'h004) == 32'h0F, "repeated and zero CTRL writes");

      // the frame in flight keeps its map and width
      send_quad(1, 0, 0, 0, 4'hF, '0);
      check(model.error_count == 0 && model.drop_count == 0, "old width and map before the frame end");
      send_command(2'd2);
      check(model.lite_read(12'h004) == 32'h22, "STATUS after the frame end");
      check(model.lite_read(12'h028) == 32'h1, "FRAME_COUNT after the frame end");
      send_quad(1, 0, 0, 0, 4'hF, '0);
      check(model.error_count == 1, "new width after the frame end");

      // AXI4-Lite reset mid-frame drops the request only
      model.lite_write(12'h818, 32'hDEAD_BEEF, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      model.lite_reset();
      check(model.lite_read(12'h004) == 32'h22 && model.lite_read(12'h008) == 32'h1F1F, "AXI4-Lite reset");
      send_quad(1, 0, 0, 0, 4'hF, '0);
      check(model.error_count == 2, "core settings survive the AXI4-Lite reset");
      send_command(2'd2);
      check(model.lite_read(12'h004) == 32'h22, "no swap after the AXI4-Lite reset");
      model.lite_write(12'h81C, 32'h0, 4'hF);
      check(model.maps[1][3] == 64'h0, "held low half cleared by the AXI4-Lite reset");

      // core reset keeps the registers and a pending request, which the idle
      // core then takes
      model.lite_write(12'h008, 32'h0000_0101, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      model.core_reset();
      check(model.lite_read(12'h008) == 32'h0101, "FRAME through the core reset");
      check(model.lite_read(12'h004) == 32'h2E && model.lite_read(12'h028) == 32'h0, "pending swap taken after the core reset");

      // a closed window is a protocol error
      model.strict = 0;
      model.lite_write(12'h000, 32'h1, 4'hF);
      model.lite_write(12'h804, 32'h0, 4'hF);
      check(model.protocol_errors == 1, "window write while a swap is pending");
    endfunction

    // ---------------------------------------------------------------------
    // Counters

    function void test_counters();
      logic [15:0] errors;
      model = new();
      // regions: 0 full at 0, 1 half at 16, 2 quarter at 20, 3 rate 3,
      // 4 full at 8 (misaligned), 5 half at 22 (misaligned)
      model.lite_write(12'h800, {14'd16, 2'd1, 14'd0, 2'd0}, 4'hF);
      model.lite_write(12'h804, {14'd0, 2'd3, 14'd20, 2'd2}, 4'hF);
      model.lite_write(12'h808, {14'd22, 2'd1, 14'd8, 2'd0}, 4'hF);
      model.lite_write(12'h80C, 32'h0, 4'hF);
      model.lite_write(12'h008, 32'h0000_0105, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);

      errors = 0;
      send_quad(6, 0, 0, 0, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "region right of the frame");
      send_quad(0, 2, 0, 0, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "region below the frame");
      send_quad(3, 0, 0, 0, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "rate code 3");
      send_quad(4, 0, 0, 0, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "misaligned full-rate offset");
      send_quad(5, 0, 0, 0, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "misaligned half-rate offset");
      send_quad(1, 0, 16, 0, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "half-rate qx out of range");
      send_quad(2, 0, 0, 8, 4'hF, '0);
      errors++;
      check(model.error_count == errors, "quarter-rate qy out of range");
      send_command(2'd3);
      errors++;
      check(model.error_count == errors, "reserved command");
      check(model.drop_count == 0, "errors are not drops");
      send_quad(1, 0, 15, 15, 4'hF, '0);
      send_quad(2, 0, 7, 7, 4'hF, '0);
      check(model.drop_count == 2 && model.error_count == errors, "quads outside the open bin");
      send_quad(0, 0, 31, 31, 4'hF, '0);
      check(model.drop_count == 2, "quad in the open bin");
      check(model.lite_read(12'h020) == 32'd2 && model.lite_read(12'h024) == 32'(errors), "counter registers");

      // 16-bit wrap
      for (int n = 0; n < 65536; n++)
        send_command(2'd3);
      check(model.error_count == errors, "ERROR_COUNT wraps");
      for (int n = 0; n < 65538; n++)
        model.bresp_error();
      check(model.lite_read(12'h02C) == 32'd2, "BRESP_COUNT wraps");
      for (int n = 0; n < 65537; n++)
        send_command(2'd2);
      check(model.lite_read(12'h028) == 32'd1, "FRAME_COUNT wraps");
      model.core_reset();
      check(model.lite_read(12'h020) == 0 && model.lite_read(12'h024) == 0 && model.lite_read(12'h028) == 0
            && model.lite_read(12'h02C) == 0, "counters cleared by the core reset");
    endfunction

    // ---------------------------------------------------------------------
    // Stepping B0 seam flag

    function bit seam_flag_read();
      logic [31:0] status;
      status = model.lite_read(12'h004);
      return status[6];
    endfunction

    // A two-region frame at B0, with the flag read after each bin end
    function void seam_pair(int width, int height, int first_rate, int second_rate, bit first_want, bit second_want,
                            string what);
      rates[0][0] = first_rate;
      if (width == 2)
        rates[0][1] = second_rate;
      else
        rates[1][0] = second_rate;
      start_frame(width, height);
      model.revision = REVISION_B0;
      fill_random(width, height);
      check(!seam_flag_read(), {what, ": clear after the first swap"});
      for (int b = 0; b < bin_count; b++) begin
        for (int ry = 0; ry < height; ry++)
          for (int rx = 0; rx < width; rx++)
            if (offsets[ry][rx] >> 4 == b)
              send_region(rx, ry);
        send_command(2'd1);
        check(seam_flag_read() == (b == 0 ? first_want : second_want),
              $sformatf("%s: flag after bin %0d", what, b));
      end
      send_command(2'd2);
    endfunction

    function void test_seam_flag();
      int select;

      // A0 leaves STATUS[6] at 0
      rates[0][0] = 0;
      rates[0][1] = 2;
      start_frame(2, 1);
      send_frame(2, 1);
      check(!seam_flag_read(), "A0 reads 0 after a full-quarter seam");

      // One seam per side of the full-rate region. The quarter-rate side
      // alone never sets the flag, so it rises with the full-rate region.
      seam_pair(2, 1, 2, 0, 0, 1, "quarter left of full");
      seam_pair(2, 1, 0, 2, 1, 1, "quarter right of full");
      seam_pair(1, 2, 2, 0, 0, 1, "quarter above full");
      seam_pair(1, 2, 0, 2, 1, 1, "quarter below full");
      seam_pair(2, 1, 0, 3, 1, 1, "rate code 3 right of full");

      // single rate steps
      seam_pair(2, 1, 0, 1, 0, 0, "half right of full");
      seam_pair(1, 2, 1, 0, 0, 0, "half above full");
      seam_pair(2, 1, 1, 2, 0, 0, "quarter right of half");
      seam_pair(1, 2, 2, 1, 0, 0, "quarter above half");

      // Full centre, half-rate sides and quarter-rate corners: a corner
      // touches the centre only diagonally.
      for (int ry = 0; ry < 3; ry++)
        for (int rx = 0; rx < 3; rx++)
          rates[ry][rx] = (rx == 1 && ry == 1) ? 0 : (rx == 1 || ry == 1) ? 1 : 2;
      start_frame(3, 3);
      model.revision = REVISION_B0;
      fill_random(3, 3);
      send_frame(3, 3);
      check(!seam_flag_read(), "full centre with half sides and quarter corners");

      // Quarter-rate entries just outside a lone full-rate region, where the
      // eviction's neighbor fetch reads at the frame edges
      rates[0][0] = 0;
      start_frame(1, 1);
      model.revision = REVISION_B0;
      select = model.evict_set.map_select;
      model.maps[select][0][31:16] = {14'd16, 2'd2};
      model.maps[select][7][63:48] = {14'd16, 2'd2};
      model.maps[select][8][15:0] = {14'd16, 2'd2};
      model.maps[select][248][15:0] = {14'd16, 2'd2};
      send_frame(1, 1);
      check(!seam_flag_read(), "quarter-rate entries outside the frame");

      // sticky through frames and the AXI4-Lite reset, cleared by the core reset
      seam_pair(2, 1, 0, 2, 1, 1, "sticky set");
      rates[0][0] = 0;
      rates[0][1] = 0;
      place_regions(2, 1);
      model.lite_write(12'h800, {14'(offsets[0][1]), 2'd0, 14'(offsets[0][0]), 2'd0}, 4'hF);
      model.lite_write(12'h804, 32'h0, 4'hF);
      model.lite_write(12'h000, 32'h1, 4'hF);
      send_command(2'd2);
      send_frame(2, 1);
      check(model.lite_read(12'h028) == 32'd3 && model.expected.size() == 4 * 257 && seam_flag_read(),
            "flag kept through a frame without such a seam");
      model.lite_reset();
      check(seam_flag_read(), "flag kept through the AXI4-Lite reset");
      model.core_reset();
      check(!seam_flag_read(), "flag cleared by the core reset");
    endfunction

    function void run();
      test_blend();
      test_code_block();
      test_addresses();
      test_full_rate();
      test_half_between_constants();
      test_worked_example();
      test_frame_edges();
      test_coarser_left();
      test_eviction_walk();
      test_seams();
      test_tile_store();
      test_registers();
      test_counters();
      test_seam_flag();
      $display("%0d checks, %0d seam points compared", checks, seam_points);
      if (failures == 0)
        $display("MODEL SELFTEST PASS");
      else
        $error("MODEL SELFTEST FAIL: %0d checks failed", failures);
    endfunction

  endclass

  initial begin
    model_selftest selftest;
    selftest = new();
    selftest.run();
    $finish;
  end

endmodule
