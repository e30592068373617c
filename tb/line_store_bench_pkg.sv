// Stimulus types of the line store testbench
package line_store_bench_pkg;

  localparam int TILE_COLUMNS = 4;
  localparam int RECORD_BITS = 346;

  // The bench keeps its own generator so that a run gives the same traffic
  // in every simulator and in gate-level runs that reseed $urandom.
  class bench_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9E3779B9 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return next() % limit;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [RECORD_BITS-1:0] record();
      bit [RECORD_BITS-1:0] value;
      for (int w = 0; w < (RECORD_BITS + 31) / 32; w++)
        value[w*32 +: 32] = next();
      return value;
    endfunction
  endclass

  // A picture as the decoders of the four tile columns see it
  typedef struct {
    int width[TILE_COLUMNS];
    int rows;
    int ctu_groups;
    int last_row_groups;
    bit filter_edge[TILE_COLUMNS];
    int slice_row;
    bit serialized;
    bit quadrants;
    bit late_release;
  } picture_t;

  function automatic picture_t make_picture(int width, int rows);
    picture_t p;
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      p.width[c] = width;
      p.filter_edge[c] = 0;
    end
    p.rows = rows;
    p.ctu_groups = 32;
    p.last_row_groups = 32;
    p.slice_row = -1;
    p.serialized = 0;
    p.quadrants = 0;
    p.late_release = 0;
    return p;
  endfunction

  // One CTU of a tile column in decoding order
  typedef struct {
    int picture;
    int row;
    int x;
    int width;
    int above_groups;
    int left_groups;
    bit above_reads;
    bit last_row;
    bit edge_west;
    bit edge_east;
    bit serialized;
    bit quadrants;
    bit late_release;
  } ctu_t;

  // Throughput record of one burst of transfers
  class burst_stat;
    int     column;
    int     port;
    int     size;
    int     transfers;
    int     responses;
    longint first;
    longint last;
    longint last_response;
    bit     isolated;
    bit     fetch;

    function new(int column, int port, int size, bit fetch);
      this.column = column;
      this.port = port;
      this.size = size;
      this.fetch = fetch;
      transfers = 0;
      responses = 0;
      first = -1;
      last = -1;
      last_response = -1;
      isolated = 1;
    endfunction
  endclass

endpackage
