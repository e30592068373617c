// Stimulus types and port agents of the line store testbench
package line_store_bench_pkg;
  import line_store_model_pkg::*;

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

    function bit [RECON_BITS-1:0] record();
      bit [RECON_BITS-1:0] value;
      for (int w = 0; w < (RECON_BITS + 31) / 32; w++)
        value[w*32 +: 32] = next();
      return value;
    endfunction
  endclass

  typedef struct {
    request_t request;
    int       gap;
    int       mark;
    int       tag;
    bit       timed;
  } item_t;

  function automatic item_t make_item(request_t r);
    item_t item;
    item.request = r;
    item.gap = 0;
    item.mark = -1;
    item.tag = -1;
    item.timed = 0;
    return item;
  endfunction

  function automatic request_t blank_request();
    request_t r;
    r.read = 0;
    r.write = 0;
    r.release_op = 0;
    r.release_ctu = 0;
    r.count = 0;
    r.left = 0;
    r.ctu_odd = 0;
    r.tile_edge = 0;
    r.last = 0;
    r.group = 0;
    r.data = '0;
    return r;
  endfunction

  // One request port as the bench drives it
  class port_agent;
    item_t       queue[$];
    item_t       current;
    bit          holding;
    bit          presenting;
    int          wait_cycles;
    int          progress;
    int          stall;
    int unsigned accepted;
    longint      last_transfer;

    function new();
      flush();
      progress = -1;
      accepted = 0;
      last_transfer = 0;
    endfunction

    function void flush();
      queue.delete();
      holding = 0;
      presenting = 0;
      wait_cycles = 0;
      stall = 0;
    endfunction

    function bit busy();
      return holding || presenting || queue.size() != 0;
    endfunction
  endclass

  // A picture as the decoders of the four tile columns see it
  typedef struct {
    int width[COLUMNS];
    int rows;
    int ctu_groups;
    int last_row_groups;
    bit filter_edge[COLUMNS];
    int slice_row;
    bit serialized;
    bit quadrants;
  } picture_t;

  function automatic picture_t make_picture(int width, int rows);
    picture_t p;
    for (int c = 0; c < COLUMNS; c++) begin
      p.width[c] = width;
      p.filter_edge[c] = 0;
    end
    p.rows = rows;
    p.ctu_groups = 32;
    p.last_row_groups = 32;
    p.slice_row = -1;
    p.serialized = 0;
    p.quadrants = 0;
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
    int owed_left;
    bit above_reads;
    bit last_row;
    bit edge_west;
    bit edge_east;
    bit serialized;
    bit quadrants;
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
