// Testbench types, run state and scene generation
`timescale 1ns/1ps
package tench_tb_pkg;

  import tench_model_pkg::*;

  // fragment commands
  localparam logic [1:0] CMD_QUAD      = 2'd0;
  localparam logic [1:0] CMD_BIN_END   = 2'd1;
  localparam logic [1:0] CMD_FRAME_END = 2'd2;
  localparam logic [1:0] CMD_RESERVED  = 2'd3;

  // register map
  localparam logic [11:0] REG_CTRL         = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_FRAME        = 12'h008;
  localparam logic [11:0] REG_OUT_BASE_LO  = 12'h00C;
  localparam logic [11:0] REG_OUT_BASE_HI  = 12'h010;
  localparam logic [11:0] REG_META_BASE_LO = 12'h014;
  localparam logic [11:0] REG_META_BASE_HI = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h020;
  localparam logic [11:0] REG_ERROR_COUNT  = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h028;
  localparam logic [11:0] REG_BRESP_COUNT  = 12'h02C;
  localparam logic [11:0] MAP_WINDOW       = 12'h800;

  // image content of a scene
  typedef enum int {
    CONTENT_LINEAR,
    CONTENT_SMOOTH,
    CONTENT_NOISE,
    CONTENT_FLAT
  } content_t;

  // quad order within a region
  typedef enum int {
    ORDER_RASTER,
    ORDER_RANDOM,
    ORDER_COLUMN
  } order_t;

  typedef struct {
    logic [1:0]   cmd;
    logic [4:0]   rx;
    logic [4:0]   ry;
    logic [4:0]   qx;
    logic [4:0]   qy;
    logic [3:0]   mask;
    logic [127:0] color;
    bit           measure;
    int           delay;
  } frag_t;

  // run state
  tench_model  model;
  string       test_name = "";
  int unsigned seed = 1;
  longint      cycle = 0;
  int          errors = 0;
  int          checks = 0;
  bit          core_in_reset = 0;
  bit          lite_in_reset = 0;
  string       last_event = "none";
  bit          trace = 0;
  longint      core_fall_cycle = -1000;
  longint      core_rise_cycle = -1000;

  function automatic void fail(string message);
    errors++;
    $display("ERROR test=%s seed=%0d time=%0t cycle=%0d: %s", test_name, seed, $time, cycle, message);
    if (errors >= 40) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // Integer hash for repeatable image content, independent of the stream
  // of $urandom values.
  function automatic logic [31:0] hash32(int unsigned a, int unsigned b, int unsigned c);
    logic [31:0] h;
    h = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15) * 32'h85EB_CA6B ^ (c + 32'h1656_67B1) * 32'hC2B2_AE35;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int rate_scale(int code);
    return code >= 2 ? 4 : 1 << code;
  endfunction

  // offset units (256 samples) that a region takes
  function automatic int rate_units(int code);
    return code == 0 ? 16 : code == 1 ? 4 : 1;
  endfunction

  function automatic logic [127:0] pack_quad(logic [31:0] s0, logic [31:0] s1, logic [31:0] s2, logic [31:0] s3);
    return {s3, s2, s1, s0};
  endfunction

  class tench_scene;
    int          width;
    int          height;
    int          rate[32][32];
    int          offset[32][32];
    int          bin_count;
    content_t    content;
    int unsigned content_seed;
    bit          mirror;
    logic [39:0] out_base;
    logic [39:0] meta_base;

    function new(int width_in = 1, int height_in = 1);
      width = width_in;
      height = height_in;
      foreach (rate[y, x]) begin
        rate[y][x] = 0;
        offset[y][x] = 0;
      end
      bin_count = 0;
      content = CONTENT_SMOOTH;
      content_seed = 1;
      mirror = 0;
      out_base = 40'h00_1000_0000;
      meta_base = 40'h00_2000_0000;
    endfunction

    function void fill_rate(int code);
      for (int y = 0; y < 32; y++)
        for (int x = 0; x < 32; x++)
          rate[y][x] = code;
    endfunction

    function void mirror_rates();
      int row[32];
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++)
          row[x] = rate[y][width - 1 - x];
        for (int x = 0; x < width; x++)
          rate[y][x] = row[x];
      end
    endfunction

    // Regions in raster order, each aligned to its size, and every region
    // row starting on a bin boundary.
    function void pack();
      int next;
      int size;
      next = 0;
      for (int y = 0; y < height; y++) begin
        next = (next + 15) / 16 * 16;
        for (int x = 0; x < width; x++) begin
          size = rate_units(rate[y][x]);
          next = (next + size - 1) / size * size;
          offset[y][x] = next;
          next += size;
        end
      end
      bin_count = (next + 15) / 16;
    endfunction

    function logic [15:0] map_entry(int x, int y);
      return {14'(offset[y][x]), 2'(rate[y][x])};
    endfunction

    function logic [63:0] map_word(int word);
      logic [63:0] value;
      int region;
      value = '0;
      for (int k = 0; k < 4; k++) begin
        region = 4 * word + k;
        if (region % 32 < width && region / 32 < height)
          value[16*k +: 16] = map_entry(region % 32, region / 32);
      end
      return value;
    endfunction

    function bit word_used(int word);
      return (4 * word) % 32 < width && (4 * word) / 32 < height;
    endfunction

    function int regions_in_bin(int bin);
      int count;
      count = 0;
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          if (offset[y][x] >> 4 == bin)
            count++;
      return count;
    endfunction

    // sample (i, j) of region (x, y), as a pixel position of the screen
    function logic [31:0] sample(int x, int y, int i, int j);
      int s;
      int px;
      int py;
      logic [31:0] noise;
      logic [7:0] red;
      logic [7:0] green;
      logic [7:0] blue;
      s = rate_scale(rate[y][x]);
      px = 64 * x + s * i + s - 1;
      py = 64 * y + s * j + s - 1;
      if (mirror)
        px = 64 * width - 1 - px;
      noise = hash32(content_seed, px, py);
      case (content)
        CONTENT_LINEAR: return {8'hFF, 8'(255 - py), 8'(py), 8'(px)};
        CONTENT_FLAT: return {8'hFF, content_seed[23:0]};
        CONTENT_NOISE: return noise;
        default: begin
          red = 8'(px + py / 2 + 4 * (noise[1:0]));
          green = 8'(3 * py + (noise[3:2]));
          blue = 8'(content_seed + px / 4 + py / 4 + (noise[6:4]));
          return {8'hFF, blue, green, red};
        end
      endcase
    endfunction

    function frag_t quad(int x, int y, int qx, int qy);
      frag_t item;
      item.cmd = CMD_QUAD;
      item.rx = 5'(x);
      item.ry = 5'(y);
      item.qx = 5'(qx);
      item.qy = 5'(qy);
      item.mask = 4'hF;
      item.color = pack_quad(sample(x, y, 2 * qx, 2 * qy), sample(x, y, 2 * qx + 1, 2 * qy),
                             sample(x, y, 2 * qx, 2 * qy + 1), sample(x, y, 2 * qx + 1, 2 * qy + 1));
      item.measure = 0;
      item.delay = 0;
      return item;
    endfunction

    // Every quad of a region once, fully covered, then optional layers of
    // random partial quads blended over it.
    function void region_quads(int x, int y, order_t order, int layers, ref frag_t items[$]);
      int half;
      int index[$];
      int pick;
      int other;
      frag_t item;
      half = 32 / rate_scale(rate[y][x]);
      for (int k = 0; k < half * half; k++)
        index.push_back(k);
      if (order == ORDER_RANDOM)
        for (int k = index.size() - 1; k > 0; k--) begin
          pick = random_range(0, k);
          other = index[k];
          index[k] = index[pick];
          index[pick] = other;
        end
      foreach (index[k]) begin
        if (order == ORDER_COLUMN)
          items.push_back(quad(x, y, index[k] / half, index[k] % half));
        else
          items.push_back(quad(x, y, index[k] % half, index[k] / half));
      end
      for (int l = 0; l < layers; l++)
        for (int k = 0; k < half * half / 4; k++) begin
          item = quad(x, y, random_range(0, half - 1), random_range(0, half - 1));
          item.mask = 4'($urandom);
          for (int c = 0; c < 4; c++)
            item.color[32*c +: 32] = $urandom;
          items.push_back(item);
        end
    endfunction
  endclass

  function automatic frag_t command(logic [1:0] cmd);
    frag_t item;
    item.cmd = cmd;
    item.rx = 5'($urandom);
    item.ry = 5'($urandom);
    item.qx = 5'($urandom);
    item.qy = 5'($urandom);
    item.mask = 4'($urandom);
    item.color = {$urandom, $urandom, $urandom, $urandom};
    item.measure = 0;
    item.delay = 0;
    return item;
  endfunction

endpackage
