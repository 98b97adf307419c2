package zcull_ref;

  localparam int TILES = 8;
  localparam int POSITIONS = 64;
  localparam int QUADS = 16;
  localparam int LANES = 16;
  localparam int RECORDS = TILES * POSITIONS;
  localparam logic [255:0] CLEARED_RECORD = {256{1'b1}};
  localparam longint DEPTH_MAX = 64'h0FFF_FFFF;

  typedef enum logic [1:0] {
    CLASS_CULLED     = 2'd0,
    CLASS_ACCEPTED   = 2'd1,
    CLASS_STRADDLING = 2'd2,
    CLASS_BYPASSED   = 2'd3
  } block_class_e;

  typedef struct {
    logic [5:0]  pos;
    logic [63:0] cov;
    logic [15:0] prim;
    logic [31:0] z0;
    logic [31:0] dzdx;
    logic [31:0] dzdy;
  } block_t;

  typedef struct {
    block_class_e klass;
    logic [15:0]  survivors;
    logic [255:0] record;
    logic         changed;
  } outcome_t;

  typedef struct {
    logic [3:0]  mask;
    logic [15:0] idx;
    logic [15:0] cov;
    logic [5:0]  pos;
    logic [15:0] prim;
  } transfer_t;

  // plane and buckets

  function automatic longint plane_depth(block_t b, int x, int y);
    longint z0;
    longint dzdx;
    longint dzdy;
    z0 = longint'($signed(b.z0));
    dzdx = longint'($signed(b.dzdx));
    dzdy = longint'($signed(b.dzdy));
    return z0 + longint'(x) * dzdx + longint'(y) * dzdy;
  endfunction

  function automatic logic [27:0] clamp_depth(longint depth);
    if (depth < 0)
      return '0;
    if (depth > DEPTH_MAX)
      return DEPTH_MAX[27:0];
    return depth[27:0];
  endfunction

  function automatic logic [15:0] bucket(longint depth);
    logic [27:0] clamped;
    clamped = clamp_depth(depth);
    return clamped[27:12];
  endfunction

  function automatic logic [15:0] get_max(logic [255:0] record, int q);
    return record[16*q +: 16];
  endfunction

  function automatic logic [3:0] quad_coverage(logic [63:0] cov, int q);
    logic [3:0] c;
    int qx;
    int qy;
    qx = q % 4;
    qy = q / 4;
    for (int dy = 0; dy < 2; dy++)
      for (int dx = 0; dx < 2; dx++)
        c[2*dy+dx] = cov[(2*qy+dy)*8 + 2*qx+dx];
    return c;
  endfunction

  // uncovered pixels count, so the range is over all pixel centres
  function automatic void quad_range(block_t b, int q, output longint lo, output longint hi);
    longint d;
    int qx;
    int qy;
    qx = q % 4;
    qy = q / 4;
    lo = plane_depth(b, 2*qx, 2*qy);
    hi = lo;
    for (int dy = 0; dy < 2; dy++)
      for (int dx = 0; dx < 2; dx++) begin
        d = plane_depth(b, 2*qx+dx, 2*qy+dy);
        if (d < lo)
          lo = d;
        if (d > hi)
          hi = d;
      end
  endfunction

  function automatic void block_range(block_t b, output longint lo, output longint hi);
    longint d;
    lo = plane_depth(b, 0, 0);
    hi = lo;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++) begin
        d = plane_depth(b, x, y);
        if (d < lo)
          lo = d;
        if (d > hi)
          hi = d;
      end
  endfunction

  function automatic logic [15:0] record_low(logic [255:0] record);
    logic [15:0] m;
    m = record[15:0];
    for (int q = 1; q < QUADS; q++)
      if (record[16*q +: 16] < m)
        m = record[16*q +: 16];
    return m;
  endfunction

  function automatic logic [15:0] record_high(logic [255:0] record);
    logic [15:0] m;
    m = record[15:0];
    for (int q = 1; q < QUADS; q++)
      if (record[16*q +: 16] > m)
        m = record[16*q +: 16];
    return m;
  endfunction

  function automatic logic [15:0] covered_quads(logic [63:0] cov);
    logic [15:0] covered;
    for (int q = 0; q < QUADS; q++)
      covered[q] = |quad_coverage(cov, q);
    return covered;
  endfunction

  // culling rules

  function automatic outcome_t evaluate(block_t b, logic [255:0] record, bit cull_en);
    outcome_t o;
    longint lo;
    longint hi;
    logic [3:0] qc;
    logic [15:0] qmax;
    o.record = record;
    o.survivors = '0;
    o.changed = 1'b0;
    if (!cull_en) begin
      o.klass = CLASS_BYPASSED;
      o.survivors = covered_quads(b.cov);
      return o;
    end
    block_range(b, lo, hi);
    if (bucket(lo) > record_high(record))
      o.klass = CLASS_CULLED;
    else if (bucket(hi) <= record_low(record))
      o.klass = CLASS_ACCEPTED;
    else
      o.klass = CLASS_STRADDLING;
    for (int q = 0; q < QUADS; q++) begin
      qc = quad_coverage(b.cov, q);
      quad_range(b, q, lo, hi);
      if (qc != 4'b0000 && bucket(lo) <= get_max(record, q)) begin
        o.survivors[q] = 1'b1;
        qmax = bucket(hi);
        if (qc == 4'b1111 && qmax < get_max(record, q))
          o.record[16*q +: 16] = qmax;
      end
    end
    o.changed = (o.record != record);
    return o;
  endfunction

  function automatic int count_ones(logic [15:0] bits);
    int n;
    n = 0;
    for (int k = 0; k < 16; k++)
      n += int'(bits[k]);
    return n;
  endfunction

  function automatic int transfer_count(logic [15:0] survivors);
    return (count_ones(survivors) + 3) / 4;
  endfunction

  // transfer n of a block: survivors in ascending index, four to a transfer
  function automatic transfer_t nth_transfer(block_t b, logic [15:0] survivors, int n);
    transfer_t t;
    int seen;
    int slot;
    t.mask = '0;
    t.idx = '0;
    t.cov = '0;
    t.pos = b.pos;
    t.prim = b.prim;
    seen = 0;
    slot = 0;
    for (int q = 0; q < QUADS; q++)
      if (survivors[q]) begin
        if (seen >= 4*n && slot < 4) begin
          t.mask[slot] = 1'b1;
          t.idx[4*slot +: 4] = q[3:0];
          t.cov[4*slot +: 4] = quad_coverage(b.cov, q);
          slot++;
        end
        seen++;
      end
    return t;
  endfunction

  // stated tile cycles of a block with the shader core always ready
  function automatic int stated_cycles(block_t b, outcome_t o);
    int n;
    int s;
    case (o.klass)
      CLASS_CULLED:
        return 1;
      CLASS_STRADDLING: begin
        s = (count_ones(o.survivors) + 3) / 4;
        return (s > QUADS / LANES) ? s : QUADS / LANES;
      end
      default: begin
        n = (count_ones(covered_quads(b.cov)) + 3) / 4;
        return (n > 1) ? n : 1;
      end
    endcase
  endfunction

  function automatic logic [31:0] record_address(logic [31:0] base, int tile, int pos);
    return {base[31:5], 5'b0} + 32'(32 * (64 * tile + pos));
  endfunction

  // records of every tile, updated in the order in which blocks are accepted
  class record_model;
    logic [255:0] records [TILES][POSITIONS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TILES; t++)
        for (int p = 0; p < POSITIONS; p++)
          records[t][p] = CLEARED_RECORD;
    endfunction

    function outcome_t accept(int tile, block_t b, bit cull_en);
      outcome_t o;
      o = evaluate(b, records[tile][b.pos], cull_en);
      records[tile][b.pos] = o.record;
      return o;
    endfunction

    function outcome_t peek(int tile, block_t b, bit cull_en);
      return evaluate(b, records[tile][b.pos], cull_en);
    endfunction

    // save leaves the records as they are and writes each one to tile memory
    function logic [255:0] saved(int tile, int pos);
      return records[tile][pos];
    endfunction

    function void restore(int tile, int pos, logic [255:0] value);
      records[tile][pos] = value;
    endfunction
  endclass

endpackage
