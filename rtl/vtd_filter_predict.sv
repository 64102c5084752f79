// ============================================================================
// vtd_filter_predict.sv : predict operations on the band buffer
// ============================================================================
module vtd_filter_predict #(
  parameter int CHANNELS   = 12,
  parameter int INDEX_BITS = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [3:0]                    band,
  output logic                          done,

  // register file writes seen on the lane buses
  input  logic [1:0]                    bus_valid,
  input  logic [1:0][3:0]               bus_targets,
  input  logic [1:0][INDEX_BITS-1:0]    bus_index_a,
  input  logic [1:0][INDEX_BITS-1:0]    bus_index_b,

  // operations, one per lane
  output logic [1:0]                    issue,
  output logic [1:0][3:0]               constant,
  output logic [1:0][1:0]               b_source,
  output logic [1:0][INDEX_BITS-1:0]    b_index,
  output logic [1:0][1:0]               c_source,
  output logic [1:0][INDEX_BITS-1:0]    c_index,
  output logic [1:0][1:0]               target,
  output logic [1:0][INDEX_BITS-1:0]    target_index
);

  // The band of channel c holds rows 3c to 3c+2 from column 3c on. Entry
  // (r, 3d+k) sits in file (r+k) mod 3 at index 3d+r, so the three words of
  // any row triple or column triple lie in three different files. The
  // oscillator column sits at index N-1 of file r, and the last band also
  // holds P(osc, osc) in word 0 of P. Files 0 to 2 are the
  // P, next A and next B register files, file 3 (K) keeps temporaries.
  // T = F B and U = T F' are formed in place over five levels, each of
  // which reads only what earlier levels wrote or what no level before it
  // overwrites. A scoreboard holds every operation until its operands have
  // landed. The lower part of a diagonal block is not written back, but its
  // operations still count for the saturation bit; all but T10, its product
  // V10 and U10 repeat upper ones, and these three use the band places that
  // the diagonal block leaves free.

  localparam int N = 3 * CHANNELS + 1;
  localparam int OSC = N - 1;
  localparam int WORD_BITS = $clog2(N);

  localparam logic [3:0] F01  = 4'd0;
  localparam logic [3:0] F02  = 4'd1;
  localparam logic [3:0] F12  = 4'd2;
  localparam logic [3:0] Q00  = 4'd3;
  localparam logic [3:0] Q01  = 4'd4;
  localparam logic [3:0] Q02  = 4'd5;
  localparam logic [3:0] Q11  = 4'd6;
  localparam logic [3:0] Q12  = 4'd7;
  localparam logic [3:0] Q22  = 4'd8;
  localparam logic [3:0] QOSC = 4'd9;

  localparam logic [1:0] FILE_P  = 2'd0;
  localparam logic [1:0] FILE_NA = 2'd1;
  localparam logic [1:0] FILE_NB = 2'd2;
  localparam logic [1:0] FILE_K  = 2'd3;
  localparam logic [1:0] SOURCE_ONE = 2'd3;

  localparam logic [2:0] LEVEL_END  = 3'd0;
  localparam logic [2:0] LEVEL_OSC  = 3'd6;

  typedef struct packed {
    logic [2:0]            level;
    logic [INDEX_BITS-1:0] j;
    logic [1:0]            r;
  } cursor_t;

  typedef struct packed {
    logic [1:0]            file;
    logic [INDEX_BITS-1:0] index;
  } place_t;

  typedef struct packed {
    logic                  valid;
    logic [3:0]            constant;
    place_t                b;
    place_t                c;
    place_t                d;
  } operation_t;

  logic [INDEX_BITS-1:0] base;

  // --------------------------------------------------------------------------
  // Band buffer places
  // --------------------------------------------------------------------------
  function automatic place_t place(input logic [1:0] r, input logic [INDEX_BITS-1:0] j,
                                   input logic [INDEX_BITS-1:0] diagonal);
    logic [1:0] k;
    logic [2:0] sum;
    logic [INDEX_BITS-1:0] block;
    place_t where;
    k = 2'(j % INDEX_BITS'(3));
    block = (j / INDEX_BITS'(3)) * INDEX_BITS'(3);
    sum = {1'b0, r} + {1'b0, k};
    where.file = (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
    where.index = block + INDEX_BITS'(r);
    // the lower part of the diagonal block is read from the upper part
    if (block == diagonal && k < r) begin
      where.index = block + INDEX_BITS'(k);
    end
    if (j == INDEX_BITS'(OSC)) begin
      where.file = r;
      where.index = INDEX_BITS'(OSC);
    end
    return where;
  endfunction

  function automatic place_t in_file(input logic [1:0] file, input logic [INDEX_BITS-1:0] index);
    place_t where;
    where.file = file;
    where.index = index;
    return where;
  endfunction

  function automatic operation_t op(input logic [3:0] factor, input place_t b,
                                    input place_t c, input place_t d);
    operation_t value;
    value.valid = 1'b1;
    value.constant = factor;
    value.b = b;
    value.c = c;
    value.d = d;
    return value;
  endfunction

  // fma(Q, 1.0, U) is add(U, Q) to the bit, since the sum commutes
  function automatic operation_t noise(input logic [3:0] factor, input place_t entry);
    return op(factor, in_file(SOURCE_ONE, '0), entry, entry);
  endfunction

  // --------------------------------------------------------------------------
  // The two operations of a cursor
  // --------------------------------------------------------------------------
  function automatic operation_t [1:0] decode(input cursor_t cursor, input logic [INDEX_BITS-1:0] dg);
    operation_t [1:0] pair;
    logic [INDEX_BITS-1:0] j;
    logic [1:0] r;
    place_t t10;
    j = cursor.j;
    r = cursor.r;
    t10 = in_file(FILE_NA, dg + INDEX_BITS'(1));
    pair = '0;
    case (cursor.level)
      // A1: T[j] = fma(F01, B(1,j), B(0,j)), then B1: B(1,j) = fma(F12, B(2,j), B(1,j))
      3'd1: begin
        pair[0] = op(F01, place(2'd1, j, dg), place(2'd0, j, dg), in_file(FILE_K, j));
        if (j == dg) begin
          pair[1] = op(F12, place(2'd0, j + INDEX_BITS'(2), dg), place(2'd0, j + INDEX_BITS'(1), dg), t10);
        end else if (j != dg + INDEX_BITS'(2)) begin
          pair[1] = op(F12, place(2'd2, j, dg), place(2'd1, j, dg), place(2'd1, j, dg));
        end
      end
      // A2: B(0,j) = fma(F02, B(2,j), T[j]); the diagonal block's B1 of its
      // last column waits until T01 has read B12
      3'd2: begin
        if (j == dg && r == 2'd0) begin
          pair[0] = op(F02, place(2'd2, j, dg), in_file(FILE_K, j), place(2'd0, j, dg));
          pair[1] = op(F01, place(2'd1, j + INDEX_BITS'(1), dg), t10, t10);
        end else if (j == dg && r == 2'd2) begin
          pair[0] = op(F12, place(2'd2, j + INDEX_BITS'(2), dg), place(2'd1, j + INDEX_BITS'(2), dg),
                       place(2'd1, j + INDEX_BITS'(2), dg));
        end else begin
          pair[0] = op(F02, place(2'd2, j + INDEX_BITS'(r[0]), dg), in_file(FILE_K, j + INDEX_BITS'(r[0])),
                       place(2'd0, j + INDEX_BITS'(r[0]), dg));
          if (j + INDEX_BITS'(r[0]) != INDEX_BITS'(OSC)) begin
            pair[1] = op(F02, place(2'd2, j + INDEX_BITS'(r[0]) + INDEX_BITS'(1), dg),
                         in_file(FILE_K, j + INDEX_BITS'(r[0]) + INDEX_BITS'(1)),
                         place(2'd0, j + INDEX_BITS'(r[0]) + INDEX_BITS'(1), dg));
          end
        end
      end
      // C1: T[3d+r] = fma(F01, U(r,3d+1), U(r,3d)), then D1:
      // U(r,3d+1) = fma(F12, U(r,3d+2), U(r,3d+1))
      3'd3: begin
        if (j == dg && r == 2'd2) begin
          pair[0] = noise(Q22, place(2'd2, j + INDEX_BITS'(2), dg));
        end else if (j == dg && r == 2'd1) begin
          pair[0] = op(F12, place(2'd1, j + INDEX_BITS'(2), dg), place(2'd1, j + INDEX_BITS'(1), dg),
                       place(2'd1, j + INDEX_BITS'(1), dg));
          pair[1] = op(F02, place(2'd1, j + INDEX_BITS'(2), dg), t10, in_file(FILE_NB, j + INDEX_BITS'(2)));
        end else begin
          pair[0] = op(F01, place(r, j + INDEX_BITS'(1), dg), place(r, j, dg), in_file(FILE_K, j + INDEX_BITS'(r)));
          pair[1] = op(F12, place(r, j + INDEX_BITS'(2), dg), place(r, j + INDEX_BITS'(1), dg),
                       place(r, j + INDEX_BITS'(1), dg));
        end
      end
      // C2: U(r,3d) = fma(F02, U(r,3d+2), T[3d+r]), and the diagonal noise
      3'd4: begin
        if (j == dg && r == 2'd0) begin
          pair[0] = op(F02, place(2'd0, j + INDEX_BITS'(2), dg), in_file(FILE_K, j), place(2'd0, j, dg));
          pair[1] = noise(Q01, place(2'd0, j + INDEX_BITS'(1), dg));
        end else if (j == dg) begin
          pair[0] = noise(Q11, place(2'd1, j + INDEX_BITS'(1), dg));
          pair[1] = noise(Q12, place(2'd1, j + INDEX_BITS'(2), dg));
        end else begin
          pair[0] = op(F02, place({r[0], 1'b0}, j + INDEX_BITS'(2), dg), in_file(FILE_K, j + INDEX_BITS'({r[0], 1'b0})),
                       place({r[0], 1'b0}, j, dg));
          if (r == 2'd0) begin
            pair[1] = op(F02, place(2'd1, j + INDEX_BITS'(2), dg), in_file(FILE_K, j + INDEX_BITS'(1)),
                         place(2'd1, j, dg));
          end
        end
      end
      3'd5: begin
        pair[0] = noise(Q00, place(2'd0, j, dg));
        pair[1] = noise(Q02, place(2'd0, j + INDEX_BITS'(2), dg));
      end
      LEVEL_OSC: begin
        pair[0] = noise(QOSC, in_file(FILE_P, '0));
      end
      default: begin
      end
    endcase
    return pair;
  endfunction

  // --------------------------------------------------------------------------
  // Next cursor
  // --------------------------------------------------------------------------
  function automatic cursor_t advance(input cursor_t cursor, input logic [INDEX_BITS-1:0] dg);
    cursor_t next;
    next = cursor;
    case (cursor.level)
      // The last band's oscillator noise depends on nothing else, so it goes
      // between the first two levels, where the second level's first pair
      // usually waits.
      3'd1: begin
        if (cursor.j == INDEX_BITS'(OSC) && dg == INDEX_BITS'(3 * (CHANNELS - 1))) begin
          next = '{level: LEVEL_OSC, j: dg, r: 2'd0};
        end else if (cursor.j == INDEX_BITS'(OSC)) begin
          next = '{level: 3'd2, j: dg, r: 2'd0};
        end else begin
          next.j = cursor.j + INDEX_BITS'(1);
        end
      end
      // three diagonal pairs, then columns two at a time
      3'd2: begin
        if (cursor.j == dg && cursor.r == 2'd0) begin
          next.r = 2'd1;
        end else if (cursor.j == dg && cursor.r == 2'd1) begin
          next.r = 2'd2;
        end else if (cursor.j == dg) begin
          next = '{level: 3'd2, j: dg + INDEX_BITS'(3), r: 2'd0};
        end else if (cursor.j + INDEX_BITS'(2) <= INDEX_BITS'(OSC)) begin
          next.j = cursor.j + INDEX_BITS'(2);
        end else begin
          next = '{level: 3'd3, j: dg, r: 2'd0};
        end
      end
      3'd3, 3'd4: begin
        if (cursor.r != ((cursor.level == 3'd3) ? 2'd2 : 2'd1)) begin
          next.r = cursor.r + 2'd1;
        end else if (cursor.j + INDEX_BITS'(3) < INDEX_BITS'(OSC)) begin
          next.j = cursor.j + INDEX_BITS'(3);
          next.r = 2'd0;
        end else begin
          next = '{level: cursor.level + 3'd1, j: dg, r: 2'd0};
        end
      end
      LEVEL_OSC: begin
        next = '{level: 3'd2, j: dg, r: 2'd0};
      end
      default: begin
        next.level = LEVEL_END;
      end
    endcase
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  logic [3:0][N-1:0] pending;
  logic [3:0][N-1:0] landing;
  logic [3:0][N-1:0] waiting;

  always_comb begin
    landing = '0;
    for (int L = 0; L < 2; L++) begin
      if (bus_valid[L]) begin
        for (int w = 0; w < N; w++) begin
          if (bus_index_a[L] == INDEX_BITS'(w)) begin
            landing[0][w] = landing[0][w] | bus_targets[L][0];
            landing[3][w] = landing[3][w] | bus_targets[L][1];
            landing[1][w] = landing[1][w] | bus_targets[L][2];
          end
          if (bus_index_b[L] == INDEX_BITS'(w)) begin
            landing[2][w] = landing[2][w] | bus_targets[L][3];
          end
        end
      end
    end
    waiting = pending & ~landing;
  end

  // The issue decision looks up each operand's pending bit and matches the
  // operand's place against the two buses on its own, rather than reading
  // the decoded waiting words, to keep the buses off the long select.
  function automatic logic lands(input place_t where, input logic [1:0] valid,
                                 input logic [1:0][3:0] targets,
                                 input logic [1:0][INDEX_BITS-1:0] index_a,
                                 input logic [1:0][INDEX_BITS-1:0] index_b);
    logic hit;
    hit = 1'b0;
    for (int L = 0; L < 2; L++) begin
      case (where.file)
        FILE_P:  hit = hit | (valid[L] & targets[L][0] & (index_a[L] == where.index));
        FILE_NA: hit = hit | (valid[L] & targets[L][2] & (index_a[L] == where.index));
        FILE_NB: hit = hit | (valid[L] & targets[L][3] & (index_b[L] == where.index));
        default: hit = hit | (valid[L] & targets[L][1] & (index_a[L] == where.index));
      endcase
    end
    return hit;
  endfunction

  function automatic logic waits(input place_t where, input logic [3:0][N-1:0] busy_words,
                                 input logic [1:0] valid, input logic [1:0][3:0] targets,
                                 input logic [1:0][INDEX_BITS-1:0] index_a,
                                 input logic [1:0][INDEX_BITS-1:0] index_b);
    return busy_words[where.file][WORD_BITS'(where.index)] &
           !lands(where, valid, targets, index_a, index_b);
  endfunction

  function automatic logic blocked(input place_t b, input place_t c, input logic [3:0][N-1:0] busy_words,
                                   input logic [1:0] valid, input logic [1:0][3:0] targets,
                                   input logic [1:0][INDEX_BITS-1:0] index_a,
                                   input logic [1:0][INDEX_BITS-1:0] index_b);
    logic hold;
    hold = waits(c, busy_words, valid, targets, index_a, index_b);
    if (b.file != SOURCE_ONE) begin
      hold = hold | waits(b, busy_words, valid, targets, index_a, index_b);
    end
    return hold;
  endfunction

  // --------------------------------------------------------------------------
  // Issue, in order; a pair may go in two halves
  // --------------------------------------------------------------------------
  // The issue decision sees only the registered pair and the scoreboard.
  // The cursor runs one pair ahead of it, so that a step decodes the cursor
  // into the pair and advances the cursor side by side.
  cursor_t              cursor;
  logic                 half;
  logic                 primed;
  operation_t [1:0]     pair;
  logic                 first_go;
  logic                 second_go;
  logic                 pair_done;
  logic [5:0]           outstanding;
  logic [1:0]           landed_count;
  logic                 issuing;

  assign first_go = primed & pair[0].valid & !half &
                    !blocked(pair[0].b, pair[0].c, pending, bus_valid, bus_targets, bus_index_a, bus_index_b);
  assign second_go = primed & pair[1].valid & (half | first_go) &
                     !blocked(pair[1].b, pair[1].c, pending, bus_valid, bus_targets, bus_index_a, bus_index_b);
  assign pair_done = (half | first_go) & (!pair[1].valid | second_go);
  assign landed_count = 2'(bus_valid[0] & (bus_targets[0] != 4'd0)) + 2'(bus_valid[1] & (bus_targets[1] != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cursor <= '0;
      pair <= '0;
      half <= 1'b0;
      primed <= 1'b0;
      issue <= '0;
      issuing <= 1'b0;
      done <= 1'b0;
      outstanding <= '0;
      pending <= '0;
    end else begin
      done <= 1'b0;
      issue <= '0;
      pending <= waiting;
      if (start) begin
        issuing <= 1'b1;
        primed <= 1'b0;
        half <= 1'b0;
        cursor <= '{level: 3'd1, j: INDEX_BITS'(3 * band), r: 2'd0};
      end else if (issuing) begin
        issue <= {second_go, first_go};
        if (!primed || pair_done) begin
          cursor <= advance(cursor, base);
          pair <= decode(cursor, base);
          primed <= 1'b1;
          half <= 1'b0;
        end else if (first_go) begin
          half <= 1'b1;
        end
        if (first_go) begin
          pending[pair[0].d.file][WORD_BITS'(pair[0].d.index)] <= 1'b1;
        end
        if (second_go) begin
          pending[pair[1].d.file][WORD_BITS'(pair[1].d.index)] <= 1'b1;
        end
        outstanding <= outstanding + 6'(first_go) + 6'(second_go) - 6'(landed_count);
        if (primed && !pair[0].valid && outstanding == 6'd0) begin
          issuing <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base <= INDEX_BITS'(3 * band);
    end
  end

  always_ff @(posedge clk) begin
    for (int L = 0; L < 2; L++) begin
      constant[L] <= pair[L].constant;
      b_source[L] <= pair[L].b.file;
      b_index[L] <= pair[L].b.index;
      c_source[L] <= pair[L].c.file;
      c_index[L] <= pair[L].c.index;
      target[L] <= pair[L].d.file;
      target_index[L] <= pair[L].d.index;
    end
  end

endmodule
