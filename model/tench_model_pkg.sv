// Transaction-level reference model of tench_rop
package tench_model_pkg;

  typedef struct {
    logic [39:0]  addr;
    int           len;
    logic [255:0] beat0;
    logic [255:0] beat1;
  } axi_write_t;

  // One value per channel (red first) in sixteenths of a code step. Every
  // value that the upscaler forms is an exact multiple of 1/16.
  typedef logic [3:0][31:0] value16_t;

  // Stepping B0 adds the seam flag at STATUS[6]. Its arbiter change moves
  // only the cycle timing, which this model leaves out.
  typedef enum int {
    REVISION_A0,
    REVISION_B0
  } revision_t;

  typedef struct {
    int          map_select;
    int          width;
    int          height;
    logic [39:0] out_base;
    logic [39:0] meta_base;
  } frame_set_t;

  class tench_model;

    // AXI4-Lite registers
    bit          swap_pending;
    logic [31:0] frame_register;
    logic [31:0] out_base_low;
    logic [31:0] out_base_high;
    logic [31:0] meta_base_low;
    logic [31:0] meta_base_high;
    logic [31:0] window_low;

    // map banks, kept through both resets like the SRAMs
    logic [63:0] maps[2][256];

    // core copies of the settings
    bit          active;
    frame_set_t  lookup_set;
    frame_set_t  next_set;
    frame_set_t  evict_set;

    // counters
    logic [15:0] drop_count;
    logic [15:0] error_count;
    logic [15:0] frame_count;
    logic [15:0] bresp_count;

    // B0 seam flag, cleared by the core reset only
    bit          seam_flag;

    // tile store, one quad a word
    logic [127:0] tile[1024];
    bit           written[1024];
    logic [9:0]   open_bin;

    // eviction walk and border memories
    int          evict_cursor;
    logic [31:0] border_row[32][64];
    logic [31:0] border_column[64];
    logic [31:0] kept_corner;

    // last upscaled region
    int          up_scale;
    value16_t    up_samples[64][64];
    value16_t    up_top[64];
    value16_t    up_left[64];
    value16_t    up_corner;
    logic [31:0] up_pixel[64][64];
    logic [31:0] up_column_out[64];
    logic [31:0] up_row_out[64];

    // Options for readings where the specification leaves a choice. The
    // defaults are the readings the model was written to.
    bit count_first_swap = 0;
    bit strict = 1;

    // stepping, A0 unless the testbench selects B0
    revision_t revision = REVISION_A0;

    // seam self-check: both sides of every seam evaluated and compared
    bit       check_seams = 0;
    int       seam_checks;
    int       seam_mismatches;
    value16_t seam_right[65];
    value16_t seam_bottom[32][65];

    int          protocol_errors;
    int          arithmetic_errors;
    axi_write_t  expected[$];

    function new();
      foreach (maps[m, w])
        maps[m][w] = '0;
      foreach (border_row[x, k])
        border_row[x][k] = '0;
      foreach (border_column[k])
        border_column[k] = '0;
      kept_corner = '0;
      protocol_errors = 0;
      arithmetic_errors = 0;
      seam_checks = 0;
      seam_mismatches = 0;
      lite_reset();
      core_reset();
    endfunction

    // ---------------------------------------------------------------
    // Resets

    function void core_reset();
      active = 0;
      lookup_set = '{map_select: 0, width: 1, height: 1, out_base: '0, meta_base: '0};
      next_set = lookup_set;
      evict_set = lookup_set;
      drop_count = '0;
      error_count = '0;
      frame_count = '0;
      bresp_count = '0;
      seam_flag = 0;
      foreach (written[w])
        written[w] = 0;
      open_bin = '0;
      evict_cursor = 0;

      // A request that survived the reset is taken by the idle core at once.
      if (swap_pending)
        take_idle_swap();
    endfunction

    function void lite_reset();
      swap_pending = 0;
      frame_register = 32'h0000_1F1F;
      out_base_low = '0;
      out_base_high = '0;
      meta_base_low = '0;
      meta_base_high = '0;
      window_low = '0;
    endfunction

    // ---------------------------------------------------------------
    // AXI4-Lite

    static function logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strb);
      logic [31:0] result;
      result = old_value;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          result[8*b +: 8] = data[8*b +: 8];
      return result;
    endfunction

    function bit window_open();
      return !swap_pending && lookup_set.map_select == evict_set.map_select;
    endfunction

    function void lite_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      int word;

      // map window
      if (addr >= 12'h800) begin
        if (!window_open())
          report_protocol("map-window write accepted while the window is closed");
        word = (int'(addr) - 'h800) >> 3;
        if (addr[2] == 1'b0)
          window_low = data;
        else
          maps[1 - lookup_set.map_select][word] = {data, window_low};
        return;
      end

      // registers
      case ({addr[11:2], 2'b00})
        12'h000: begin
          if (strb[0] && data[0])
            request_swap();
        end
        12'h008: frame_register = merge_strobes(frame_register, data, strb) & 32'h0000_1F1F;
        12'h00C: out_base_low = merge_strobes(out_base_low, data, strb) & 32'hFFFF_FFC0;
        12'h010: out_base_high = merge_strobes(out_base_high, data, strb) & 32'h0000_00FF;
        12'h014: meta_base_low = merge_strobes(meta_base_low, data, strb) & 32'hFFFF_FFE0;
        12'h018: meta_base_high = merge_strobes(meta_base_high, data, strb) & 32'h0000_00FF;
        default: ;
      endcase
    endfunction

    function logic [31:0] lite_read(logic [11:0] addr);
      logic [31:0] status;

      if (addr >= 12'h800)
        return '0;

      status = '0;
      status[0] = swap_pending;
      status[1] = active;
      status[2] = lookup_set.map_select[0];
      status[3] = evict_set.map_select[0];
      status[5] = window_open();
      status[6] = seam_flag;

      case ({addr[11:2], 2'b00})
        12'h000: return {31'b0, swap_pending};
        12'h004: return status;
        12'h008: return frame_register;
        12'h00C: return out_base_low;
        12'h010: return out_base_high;
        12'h014: return meta_base_low;
        12'h018: return meta_base_high;
        12'h020: return {16'b0, drop_count};
        12'h024: return {16'b0, error_count};
        12'h028: return {16'b0, frame_count};
        12'h02C: return {16'b0, bresp_count};
        default: return '0;
      endcase
    endfunction

    function void bresp_error();
      bresp_count++;
    endfunction

    // ---------------------------------------------------------------
    // Map swap

    function frame_set_t register_set(int map_select);
      frame_set_t result;
      result.map_select = map_select;
      result.width = int'(frame_register[4:0]) + 1;
      result.height = int'(frame_register[12:8]) + 1;
      result.out_base = {out_base_high[7:0], out_base_low};
      result.meta_base = {meta_base_high[7:0], meta_base_low};
      return result;
    endfunction

    function void request_swap();
      if (swap_pending)
        return;
      if (!active)
        take_idle_swap();
      else
        swap_pending = 1;
    endfunction

    function void take_idle_swap();
      lookup_set = register_set(1 - lookup_set.map_select);
      next_set = lookup_set;
      evict_set = lookup_set;
      swap_pending = 0;
      active = 1;
      open_bin = '0;
      evict_cursor = 0;
      if (count_first_swap)
        frame_count++;
    endfunction

    function void frame_end();
      // lookup side
      if (swap_pending) begin
        lookup_set = register_set(1 - lookup_set.map_select);
        swap_pending = 0;
      end
      next_set = lookup_set;
      open_bin = '0;

      // Eviction side. Every bin ahead of the frame end has been evicted
      // already, so the eviction adopts the next set at the same point.
      evict_set = next_set;
      evict_cursor = 0;
      frame_count++;
    endfunction

    // ---------------------------------------------------------------
    // Fragment stream

    function logic [15:0] map_entry(int map_select, int region);
      return maps[map_select][region >> 2][16 * (region % 4) +: 16];
    endfunction

    static function int packed_address(int offset, int rate, int qx, int qy);
      return 64 * offset + qy * (32 >> rate) + qx;
    endfunction

    static function int bank_of(int qx, int qy);
      return (qx + 2 * qy) % 4;
    endfunction

    static function int bank_address(int address);
      return (address % 1024) >> 2;
    endfunction

    function void fragment(logic [1:0] cmd, logic [4:0] rx, logic [4:0] ry,
                           logic [4:0] qx, logic [4:0] qy, logic [3:0] mask,
                           logic [127:0] color);
      if (!active) begin
        report_protocol("fragment accepted before the first swap");
        return;
      end
      case (cmd)
        2'd0: quad(int'(rx), int'(ry), int'(qx), int'(qy), mask, color);
        2'd1: bin_end();
        2'd2: frame_end();
        2'd3: error_count++;
      endcase
    endfunction

    function void quad(int rx, int ry, int qx, int qy, logic [3:0] mask, logic [127:0] color);
      logic [15:0] entry;
      int rate;
      int offset;
      int address;
      int word;
      logic [127:0] value;

      // checks, in the lookup's order
      entry = map_entry(lookup_set.map_select, 32 * ry + rx);
      rate = int'(entry[1:0]);
      offset = int'(entry[15:2]);
      if (rx >= lookup_set.width || ry >= lookup_set.height || rate == 3
          || (rate == 0 && offset % 16 != 0) || (rate == 1 && offset % 4 != 0)) begin
        error_count++;
        return;
      end
      if (qx >= (32 >> rate) || qy >= (32 >> rate)) begin
        error_count++;
        return;
      end
      address = packed_address(offset, rate, qx, qy);
      if ((address >> 10) != int'(open_bin)) begin
        drop_count++;
        return;
      end

      // blend
      word = address % 1024;
      value = written[word] ? tile[word] : '0;
      for (int k = 0; k < 4; k++)
        if (mask[k])
          value[32*k +: 32] = blend(value[32*k +: 32], color[32*k +: 32]);
      tile[word] = value;
      written[word] = 1;
    endfunction

    static function int round_div255(int product);
      return (product + 127) / 255;
    endfunction

    static function logic [31:0] blend(logic [31:0] dst, logic [31:0] src);
      logic [31:0] result;
      int alpha;
      int sum;
      alpha = int'(src[31:24]);
      for (int c = 0; c < 4; c++) begin
        sum = int'(src[8*c +: 8]) + round_div255(int'(dst[8*c +: 8]) * (255 - alpha));
        result[8*c +: 8] = sum > 255 ? 8'd255 : sum[7:0];
      end
      return result;
    endfunction

    function void bin_end();
      evict_bin(int'(open_bin));
      foreach (written[w])
        written[w] = 0;
      open_bin++;
    endfunction

    // ---------------------------------------------------------------
    // Eviction

    function int region_scale(int map_select, int region);
      logic [15:0] entry;
      entry = map_entry(map_select, region);
      return entry[1:0] == 2'd3 ? 4 : 1 << entry[1:0];
    endfunction

    function void evict_bin(int bin);
      int rx;
      int ry;
      int offset;
      logic [15:0] entry;
      while (evict_cursor < evict_set.width * evict_set.height) begin
        rx = evict_cursor % evict_set.width;
        ry = evict_cursor / evict_set.width;
        entry = map_entry(evict_set.map_select, 32 * ry + rx);
        offset = int'(entry[15:2]);
        if ((offset >> 4) > bin)
          break;
        evict_region(rx, ry);
        evict_cursor++;
      end
    endfunction

    function void evict_region(int rx, int ry);
      int region;
      int scale;
      int size;
      int rate;
      int offset;
      int address;
      int word;
      int scale_left;
      int scale_above;
      int scale_right;
      int scale_below;
      logic [31:0] samples[64][64];
      logic [31:0] edge_left[64];
      logic [31:0] edge_above[64];
      logic [15:0] entry;
      bit bad_region;

      region = 32 * ry + rx;
      scale = region_scale(evict_set.map_select, region);
      size = 64 / scale;
      rate = $clog2(scale);
      entry = map_entry(evict_set.map_select, region);
      offset = int'(entry[15:2]);

      // own samples; a region that the lookup rejects reads as transparent black
      bad_region = entry[1:0] == 2'd3 || (rate == 0 && offset % 16 != 0) || (rate == 1 && offset % 4 != 0);
      for (int j = 0; j < size; j++)
        for (int i = 0; i < size; i++) begin
          address = packed_address(offset, rate, i / 2, j / 2);
          word = address % 1024;
          samples[i][j] = written[word] && !bad_region ? tile[word][32 * (i % 2 + 2 * (j % 2)) +: 32] : '0;
        end

      // neighbor scales, 0 where the frame ends
      scale_left = rx > 0 ? region_scale(evict_set.map_select, region - 1) : 0;
      scale_above = ry > 0 ? region_scale(evict_set.map_select, region - 32) : 0;
      scale_right = rx < evict_set.width - 1 ? region_scale(evict_set.map_select, region + 1) : 0;
      scale_below = ry < evict_set.height - 1 ? region_scale(evict_set.map_select, region + 32) : 0;

      // A full-rate region beside a quarter-rate one in the frame sets the
      // seam flag. Every such seam has its full-rate side evicted.
      if (revision == REVISION_B0 && scale == 1
          && (scale_left == 4 || scale_above == 4 || scale_right == 4 || scale_below == 4))
        seam_flag = 1;

      edge_left = border_column;
      edge_above = border_row[rx];
      upscale(scale, scale_left, scale_above, scale_right, scale_below,
              samples, edge_left, edge_above, kept_corner);

      if (check_seams)
        compare_seams(rx, ry);

      // border write-back, keeping the corner of the next region first
      if (ry > 0)
        kept_corner = border_row[rx][64 / scale_above - 1];
      border_row[rx] = up_row_out;
      border_column = up_column_out;

      emit_region(region);
    endfunction

    function void emit_region(int region);
      logic [31:0] pixels[16];
      logic [255:0] metadata;
      bit coded;
      axi_write_t request;

      metadata = '0;
      for (int block = 0; block < 256; block++) begin
        for (int k = 0; k < 16; k++)
          pixels[k] = up_pixel[4 * (block % 16) + k % 4][4 * (block / 16) + k / 4];
        code_block(pixels, coded, request.beat0, request.beat1);
        request.addr = evict_set.out_base + 40'(256 * region + block) * 40'd64;
        request.len = coded ? 0 : 1;
        expected.push_back(request);
        metadata[block] = coded;
      end

      request.addr = evict_set.meta_base + 40'(region) * 40'd32;
      request.len = 0;
      request.beat0 = metadata;
      request.beat1 = '0;
      expected.push_back(request);
    endfunction

    // ---------------------------------------------------------------
    // Upscaler

    static function value16_t to16(logic [31:0] sample);
      value16_t result;
      for (int c = 0; c < 4; c++)
        result[c] = 16 * int'(sample[8*c +: 8]);
      return result;
    endfunction

    static function logic [31:0] round16(value16_t value);
      logic [31:0] result;
      for (int c = 0; c < 4; c++)
        result[8*c +: 8] = 8'((value[c] + 8) >> 4);
      return result;
    endfunction

    // Linear interpolation between grid positions p and p + t at q.
    function value16_t interpolate(int p, int t, int q, value16_t low_value, value16_t high_value);
      value16_t result;
      int sum;
      for (int c = 0; c < 4; c++) begin
        sum = (p + t - q) * int'(low_value[c]) + (q - p) * int'(high_value[c]);
        if (sum % t != 0)
          report_arithmetic("interpolation is not a multiple of 1/16");
        result[c] = sum / t;
      end
      return result;
    endfunction

    // A neighbor's edge, held at its own scale, read at pixel position q
    // of this region's grid. Position -1 takes the given value.
    function value16_t edge_at(logic [31:0] edge_samples[64], int edge_scale, int q, value16_t before_first);
      int p;
      if ((q + 1) % edge_scale == 0)
        return to16(edge_samples[(q + 1) / edge_scale - 1]);
      p = ((q + 1) / edge_scale) * edge_scale - 1;
      return interpolate(p, edge_scale, q,
                         p < 0 ? before_first : to16(edge_samples[(p + 1) / edge_scale - 1]),
                         to16(edge_samples[(p + edge_scale + 1) / edge_scale - 1]));
    endfunction

    function value16_t grid_value(int i, int j);
      if (i < 0 && j < 0)
        return up_corner;
      if (i < 0)
        return up_left[j];
      if (j < 0)
        return up_top[i];
      return up_samples[i][j];
    endfunction

    // Exact value, times 16, at pixel (x, y) of the last upscaled region.
    // x and y run from -1, where they give the edges that the left and upper
    // neighbors share.
    function value16_t point16(int x, int y);
      value16_t result;
      int s;
      int i0;
      int j0;
      int fx;
      int fy;
      int sum;
      s = up_scale;
      i0 = (x + 1) / s - 1;
      fx = (x + 1) % s;
      j0 = (y + 1) / s - 1;
      fy = (y + 1) % s;
      for (int c = 0; c < 4; c++) begin
        sum = (s - fx) * (s - fy) * int'(grid_value(i0, j0)[c]);
        if (fx > 0)
          sum += fx * (s - fy) * int'(grid_value(i0 + 1, j0)[c]);
        if (fy > 0)
          sum += (s - fx) * fy * int'(grid_value(i0, j0 + 1)[c]);
        if (fx > 0 && fy > 0)
          sum += fx * fy * int'(grid_value(i0 + 1, j0 + 1)[c]);
        if (sum % (s * s) != 0)
          report_arithmetic("pixel is not a multiple of 1/16");
        result[c] = sum / (s * s);
      end
      return result;
    endfunction

    // Scales are 1, 2 or 4, and 0 for a neighbor outside the frame. The
    // results are left in the up_* members.
    function void upscale(int scale, int scale_left, int scale_above, int scale_right, int scale_below,
                          logic [31:0] samples[64][64], logic [31:0] edge_left[64],
                          logic [31:0] edge_above[64], logic [31:0] corner);
      int s;
      int n;
      int q;
      int p;
      bit has_left;
      bit has_above;
      value16_t original[64][64];
      value16_t before_first;

      s = scale;
      n = 64 / s;
      has_left = scale_left != 0;
      has_above = scale_above != 0;
      up_scale = s;
      for (int j = 0; j < n; j++)
        for (int i = 0; i < n; i++) begin
          original[i][j] = to16(samples[i][j]);
          up_samples[i][j] = original[i][j];
        end

      // edges from the neighbors
      if (has_left && has_above)
        up_corner = to16(corner);
      if (has_above)
        for (int i = 0; i < n; i++)
          up_top[i] = edge_at(edge_above, scale_above, s * i + s - 1,
                              has_left ? up_corner : to16(edge_above[0]));
      if (has_left)
        for (int j = 0; j < n; j++)
          up_left[j] = edge_at(edge_left, scale_left, s * j + s - 1,
                               has_above ? up_corner : to16(edge_left[0]));

      // conform the last column to a coarser right neighbor
      if (scale_right > s) begin
        before_first = has_above ? up_top[n - 1] : original[n - 1][scale_right / s - 1];
        for (int j = 0; j < n; j++) begin
          q = s * j + s - 1;
          if ((q + 1) % scale_right != 0) begin
            p = ((q + 1) / scale_right) * scale_right - 1;
            up_samples[n - 1][j] = interpolate(p, scale_right, q,
                                               p < 0 ? before_first : original[n - 1][(p + 1) / s - 1],
                                               original[n - 1][(p + scale_right + 1) / s - 1]);
          end
        end
      end

      // conform the last row to a coarser lower neighbor
      if (scale_below > s) begin
        before_first = has_left ? up_left[n - 1] : original[scale_below / s - 1][n - 1];
        for (int i = 0; i < n; i++) begin
          q = s * i + s - 1;
          if ((q + 1) % scale_below != 0) begin
            p = ((q + 1) / scale_below) * scale_below - 1;
            up_samples[i][n - 1] = interpolate(p, scale_below, q,
                                               p < 0 ? before_first : original[(p + 1) / s - 1][n - 1],
                                               original[(p + scale_below + 1) / s - 1][n - 1]);
          end
        end
      end

      // frame edges
      if (!has_above)
        for (int i = 0; i < n; i++)
          up_top[i] = up_samples[i][0];
      if (!has_left)
        for (int j = 0; j < n; j++)
          up_left[j] = up_samples[0][j];
      if (!has_left && has_above)
        up_corner = up_top[0];
      else if (has_left && !has_above)
        up_corner = up_left[0];
      else if (!has_left && !has_above)
        up_corner = up_samples[0][0];

      // pixels
      for (int y = 0; y < s * n; y++)
        for (int x = 0; x < s * n; x++)
          up_pixel[x][y] = round16(point16(x, y));

      // Replaced samples are never read by a neighbor, so they are written
      // back rounded. Entries from n on are unused.
      for (int k = 0; k < n; k++) begin
        up_column_out[k] = round16(up_samples[n - 1][k]);
        up_row_out[k] = round16(up_samples[k][n - 1]);
      end
    endfunction

    function void compare_seams(int rx, int ry);
      value16_t right[65];
      value16_t bottom[65];
      for (int k = -1; k < 64; k++) begin
        if (rx > 0) begin
          seam_checks++;
          if (point16(-1, k) != seam_right[k + 1])
            seam_mismatches++;
        end
        if (ry > 0) begin
          seam_checks++;
          if (point16(k, -1) != seam_bottom[rx][k + 1])
            seam_mismatches++;
        end
        right[k + 1] = point16(63, k);
        bottom[k + 1] = point16(k, 63);
      end
      seam_right = right;
      seam_bottom[rx] = bottom;
    endfunction

    // ---------------------------------------------------------------
    // Block coding

    static function int delta_width(int delta);
      int width;
      if (delta == 0)
        return 0;
      width = 1;
      while (delta < -(1 << (width - 1)) || delta > (1 << (width - 1)) - 1)
        width++;
      return width;
    endfunction

    static function void code_block(input logic [31:0] pixels[16], output bit coded,
                                    output logic [255:0] beat0, output logic [255:0] beat1);
      int width[4];
      int total;
      int delta;
      int position;
      logic [8:0] field;

      // widths
      total = 0;
      for (int c = 0; c < 4; c++) begin
        width[c] = 0;
        for (int k = 1; k < 16; k++) begin
          delta = int'(pixels[k][8*c +: 8]) - int'(pixels[0][8*c +: 8]);
          if (delta_width(delta) > width[c])
            width[c] = delta_width(delta);
        end
        total += width[c];
      end

      beat0 = '0;
      beat1 = '0;
      coded = 32 + 16 + 15 * total <= 256;

      // raw
      if (!coded) begin
        for (int k = 0; k < 8; k++) begin
          beat0[32*k +: 32] = pixels[k];
          beat1[32*k +: 32] = pixels[k + 8];
        end
        return;
      end

      // coded
      beat0[31:0] = pixels[0];
      for (int c = 0; c < 4; c++)
        beat0[32 + 4*c +: 4] = 4'(width[c]);
      position = 48;
      for (int k = 1; k < 16; k++)
        for (int c = 0; c < 4; c++) begin
          delta = int'(pixels[k][8*c +: 8]) - int'(pixels[0][8*c +: 8]);
          field = 9'(delta);
          for (int b = 0; b < width[c]; b++)
            beat0[position + b] = field[b];
          position += width[c];
        end
    endfunction

    // ---------------------------------------------------------------
    // Reports

    function void report_protocol(string message);
      protocol_errors++;
      if (strict)
        $error("tench_model: %s", message);
    endfunction

    function void report_arithmetic(string message);
      arithmetic_errors++;
      $error("tench_model: %s", message);
    endfunction

  endclass

endpackage
