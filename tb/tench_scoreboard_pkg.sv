// AXI4 write scoreboard against the reference model
`timescale 1ns/1ps
package tench_scoreboard_pkg;

  import tench_model_pkg::*;
  import tench_tb_pkg::*;

  typedef struct {
    logic [39:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    int           beats;
    logic [255:0] data[2];
    logic [31:0]  strb[2];
    bit           extra_beats;
  } seen_write_t;

  class tench_scoreboard;
    axi_write_t  pending[logic [39:0]][$];
    int          outstanding;
    int          matched;
    int          coded_blocks;
    int          raw_blocks;
    int          meta_words;

    // Direct check of a linear image (see tench_scene::sample): every pixel
    // away from the frame's top and left edges must equal its position.
    bit          linear_check;
    bit          linear_mirror;
    int          linear_width;
    logic [39:0] linear_out_base;
    int          linear_pixels;

    function new();
      outstanding = 0;
      matched = 0;
      coded_blocks = 0;
      raw_blocks = 0;
      meta_words = 0;
      linear_check = 0;
      linear_pixels = 0;
    endfunction

    // take what the model has appended since the last call
    function void pull();
      axi_write_t item;
      while (model.expected.size() > 0) begin
        item = model.expected.pop_front();
        pending[item.addr].push_back(item);
        outstanding++;
      end
    endfunction

    function void flush();
      pull();
      pending.delete();
      outstanding = 0;
    endfunction

    function int left();
      pull();
      return outstanding;
    endfunction

    function void report_left(int limit);
      int shown;
      axi_write_t list[$];
      shown = 0;
      pull();
      foreach (pending[address]) begin
        list = pending[address];
        foreach (list[k]) begin
          if (shown < limit)
            fail($sformatf("expected write never seen: address %010h len %0d", address, list[k].len));
          shown++;
        end
      end
    endfunction

    function void check(seen_write_t seen);
      axi_write_t want;
      int want_beats;
      pull();
      if (!pending.exists(seen.addr) || pending[seen.addr].size() == 0) begin
        fail($sformatf("unexpected AXI4 write: address %010h len %0d beat0 %064h",
                       seen.addr, seen.len, seen.data[0]));
        return;
      end
      want = pending[seen.addr].pop_front();
      if (pending[seen.addr].size() == 0)
        pending.delete(seen.addr);
      outstanding--;
      matched++;
      checks++;
      want_beats = want.len + 1;
      if (seen.size != 3'd5)
        fail($sformatf("write %010h: AWSIZE %0d, expected 5", seen.addr, seen.size));
      if (seen.burst != 2'd1)
        fail($sformatf("write %010h: AWBURST %0d, expected INCR", seen.addr, seen.burst));
      if (int'(seen.len) != want.len) begin
        fail($sformatf("write %010h: AWLEN %0d, expected %0d", seen.addr, seen.len, want.len));
        return;
      end
      if (seen.beats != want_beats || seen.extra_beats) begin
        fail($sformatf("write %010h: %0d W beats with WLAST on the last, expected %0d",
                       seen.addr, seen.beats, want_beats));
        return;
      end
      for (int b = 0; b < want_beats; b++)
        if (seen.strb[b] != '1)
          fail($sformatf("write %010h beat %0d: WSTRB %08h, expected all ones", seen.addr, b, seen.strb[b]));
      if (seen.data[0] !== want.beat0)
        fail($sformatf("write %010h beat 0:\n  expected %064h\n  seen     %064h", seen.addr, want.beat0, seen.data[0]));
      if (want_beats == 2 && seen.data[1] !== want.beat1)
        fail($sformatf("write %010h beat 1:\n  expected %064h\n  seen     %064h", seen.addr, want.beat1, seen.data[1]));
      if (linear_check)
        check_linear(seen);
    endfunction

    // 16 pixels of a block from its beats
    static function void decode(input logic [255:0] beat0, input logic [255:0] beat1, input int beats,
                                output logic [31:0] pixels[16]);
      int width[4];
      int total;
      int position;
      int delta;
      if (beats == 2) begin
        for (int k = 0; k < 8; k++) begin
          pixels[k] = beat0[32*k +: 32];
          pixels[k + 8] = beat1[32*k +: 32];
        end
        return;
      end
      total = 0;
      for (int c = 0; c < 4; c++) begin
        width[c] = int'(beat0[32 + 4*c +: 4]);
        total += width[c];
      end
      pixels[0] = beat0[31:0];
      position = 48;
      for (int k = 1; k < 16; k++)
        for (int c = 0; c < 4; c++) begin
          delta = 0;
          for (int b = 0; b < width[c]; b++)
            delta |= int'(beat0[position + b]) << b;
          if (width[c] > 0 && delta >= (1 << (width[c] - 1)))
            delta -= 1 << width[c];
          pixels[k][8*c +: 8] = 8'(int'(pixels[0][8*c +: 8]) + delta);
          position += width[c];
        end
    endfunction

    function void check_linear(seen_write_t seen);
      logic [31:0] pixels[16];
      logic [39:0] slot;
      logic [31:0] want;
      int region;
      int block;
      int x;
      int y;
      int px;
      if (seen.addr < linear_out_base || seen.addr >= linear_out_base + 40'h100_0000)
        return;
      slot = (seen.addr - linear_out_base) >> 6;
      region = int'(slot) / 256;
      block = int'(slot) % 256;
      if (seen.len == 0)
        coded_blocks++;
      else
        raw_blocks++;
      decode(seen.data[0], seen.data[1], seen.beats, pixels);
      for (int k = 0; k < 16; k++) begin
        x = 64 * (region % 32) + 4 * (block % 16) + k % 4;
        y = 64 * (region / 32) + 4 * (block / 16) + k / 4;
        if (x < 3 || y < 3)
          continue;
        px = linear_mirror ? 64 * linear_width - 1 - x : x;
        want = {8'hFF, 8'(255 - y), 8'(y), 8'(px)};
        linear_pixels++;
        if (pixels[k] !== want)
          fail($sformatf("linear image: pixel (%0d, %0d) of region %0d is %08h, the line gives %08h",
                         x, y, region, pixels[k], want));
      end
    endfunction
  endclass

  tench_scoreboard board;

endpackage
