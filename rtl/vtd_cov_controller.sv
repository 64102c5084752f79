// ============================================================================
// vtd_cov_controller.sv : covariance traffic and lane commands
// ============================================================================
module vtd_cov_controller #(
  parameter int CHANNELS   = 12,
  parameter int INDEX_BITS = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // commands from the sequencer
  input  logic                                  band_load,
  input  logic                                  band_store,
  input  logic [3:0]                            band,
  input  logic                                  peek,
  input  logic                                  gather,
  input  logic                                  column_add,
  input  logic                                  gain,
  input  logic                                  sweep,
  input  logic [INDEX_BITS-1:0]                 column,
  input  logic                                  column_carrier,
  input  logic                                  column_valid,
  input  logic                                  mw_read,
  input  logic                                  mw_write,
  input  logic [1:0]                            mw_bank,
  input  logic [7:0]                            mw_address,
  input  logic [31:0]                           mw_wdata,
  output logic                                  done,
  output logic                                  columns_ready,

  // predict operations
  input  logic [1:0]                            predict_issue,
  input  logic [1:0][3:0]                       predict_constant,
  input  logic [1:0][1:0]                       predict_b_source,
  input  logic [1:0][INDEX_BITS-1:0]            predict_b_index,
  input  logic [1:0][1:0]                       predict_c_source,
  input  logic [1:0][INDEX_BITS-1:0]            predict_c_index,
  input  logic [1:0][1:0]                       predict_target,
  input  logic [1:0][INDEX_BITS-1:0]            predict_target_index,

  // register file ports, in lane order: P, K, next A, next B
  output logic [1:0][INDEX_BITS-1:0]            index_p,
  output logic [1:0][INDEX_BITS-1:0]            index_k,
  output logic [1:0][INDEX_BITS-1:0]            index_na,
  output logic [1:0][INDEX_BITS-1:0]            index_nb,
  input  logic [1:0][31:0]                      data_p,
  input  logic [1:0][31:0]                      data_k,
  input  logic [1:0][31:0]                      data_na,
  input  logic [1:0][31:0]                      data_nb,
  input  logic [31:0]                           gain_w,
  input  logic [9:0][31:0]                      constants,

  // lane commands
  output logic [1:0]                            issue,
  output logic [1:0][31:0]                      a,
  output logic [1:0][31:0]                      b,
  output logic [1:0][31:0]                      c,
  output logic [1:0]                            c_from_bank,
  output logic [1:0]                            issue_bank,
  output logic [1:0]                            issue_write,
  output logic [1:0][7:0]                       issue_address,
  output logic [1:0]                            issue_diagonal,
  output logic [1:0][3:0]                       issue_targets,
  output logic [1:0][INDEX_BITS-1:0]            issue_index_a,
  output logic [1:0][INDEX_BITS-1:0]            issue_index_b,
  output logic [1:0]                            read,
  output logic [1:0]                            read_bank,
  output logic [1:0][7:0]                       read_address,
  output logic [1:0][3:0]                       read_targets,
  output logic [1:0][INDEX_BITS-1:0]            read_index_a,
  output logic [1:0][INDEX_BITS-1:0]            read_index_b,
  output logic [1:0]                            store,
  output logic [1:0]                            store_bank,
  output logic [1:0][7:0]                       store_address,
  output logic [1:0][31:0]                      store_data,
  output logic [1:0]                            store_diagonal
);

  localparam int N = 3 * CHANNELS + 1;
  localparam int ENTRIES = N * (N + 1) / 2;
  localparam int EB = 10;
  localparam int PB = 9;
  localparam int OSC = N - 1;
  localparam int WORD_BITS = $clog2(N);

  // Operand selects
  localparam logic [1:0] A_P        = 2'd0;
  localparam logic [1:0] A_MINUS_P  = 2'd1;
  localparam logic [1:0] A_NA       = 2'd2;
  localparam logic [1:0] A_CONSTANT = 2'd3;
  localparam logic [2:0] B_K        = 3'd0;
  localparam logic [2:0] B_P        = 3'd1;
  localparam logic [2:0] B_NA       = 3'd2;
  localparam logic [2:0] B_NB       = 3'd3;
  localparam logic [2:0] B_W        = 3'd4;
  localparam logic [2:0] B_ONE      = 3'd5;
  localparam logic [2:0] C_ZERO     = 3'd0;
  localparam logic [2:0] C_P        = 3'd1;
  localparam logic [2:0] C_NA       = 3'd2;
  localparam logic [2:0] C_NB       = 3'd3;
  localparam logic [2:0] C_K        = 3'd4;

  // Target bits of the register file bus
  localparam logic [3:0] T_P  = 4'b0001;
  localparam logic [3:0] T_K  = 4'b0010;
  localparam logic [3:0] T_NA = 4'b0100;
  localparam logic [3:0] T_NB = 4'b1000;

  // A step is done when its last result can be read by the next step. An
  // FMA result lands in a register file 10 cycles after its command, and
  // the next step's first read comes 3 cycles after done, so operations
  // drain 7 cycles. A captured read lands 5 cycles after its command, and a
  // store has written its bank 3 cycles after.
  localparam int DRAIN_FMA = 7;
  localparam int DRAIN_GAIN = 1;
  localparam int DRAIN_READ = 3;
  localparam int DRAIN_STORE = 2;
  localparam int FIRST_LANDED = 11;

  // --------------------------------------------------------------------------
  // Entry index tables
  // --------------------------------------------------------------------------
  typedef logic [EB-1:0] diagonal_table_t [N];

  function automatic diagonal_table_t make_diagonal_table();
    diagonal_table_t table_value;
    for (int i = 0; i < N; i++) begin
      table_value[i] = EB'(i * N - (i * (i - 1)) / 2);
    end
    return table_value;
  endfunction

  localparam diagonal_table_t DIAGONAL_ENTRY = make_diagonal_table();

  // Register file and index of an entry of a band buffer. Row 3 is the
  // oscillator row of the last band, whose one entry sits in word 0 of P,
  // below every index that band uses.
  function automatic logic [1:0] band_file(input logic [1:0] row,
                                           input logic [INDEX_BITS-1:0] col);
    logic [1:0] k;
    logic [2:0] sum;
    k = 2'(col % INDEX_BITS'(3));
    sum = {1'b0, row} + {1'b0, k};
    if (row == 2'd3) begin
      return 2'd0;
    end
    if (col == INDEX_BITS'(OSC)) begin
      return row;
    end
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  function automatic logic [INDEX_BITS-1:0] band_index(input logic [1:0] row,
                                                       input logic [INDEX_BITS-1:0] col);
    if (row == 2'd3) begin
      return '0;
    end
    if (col == INDEX_BITS'(OSC)) begin
      return INDEX_BITS'(OSC);
    end
    return (col / INDEX_BITS'(3)) * INDEX_BITS'(3) + INDEX_BITS'(row);
  endfunction

  function automatic logic [3:0] file_target(input logic [1:0] file);
    case (file)
      2'd0:    return T_P;
      2'd1:    return T_NA;
      2'd2:    return T_NB;
      default: return T_K;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Step state
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    STORE,
    PEEK,
    GATHER_A,
    GATHER_B,
    ADD,
    GAIN,
    PHASE1,
    PHASE2,
    MW_READ,
    MW_WRITE,
    DRAINING
  } step_t;

  step_t                 step;
  logic [4:0]            drain_count;
  logic [INDEX_BITS-1:0] counter;
  logic [INDEX_BITS-1:0] band_row0;
  logic [INDEX_BITS-1:0] column_q;
  logic                  carrier_q;
  logic                  next_valid_q;
  logic [2:0]            phase_cycle;
  logic                  phase_long;
  logic [4:0]            first_count;
  logic                  gain_lead;

  // --------------------------------------------------------------------------
  // Lane walkers (entry e = 2p + lane, stepping by two)
  // --------------------------------------------------------------------------
  logic [1:0]                 walk_active;
  logic [1:0][PB-1:0]         walk_p;
  logic [1:0][PB-1:0]         walk_last;
  logic [1:0][INDEX_BITS-1:0] walk_i;
  logic [1:0][INDEX_BITS-1:0] walk_j;
  logic [1:0][INDEX_BITS-1:0] step_i;
  logic [1:0][INDEX_BITS-1:0] step_j;

  function automatic logic [2*INDEX_BITS-1:0] walk_step(input logic [INDEX_BITS-1:0] i,
                                                       input logic [INDEX_BITS-1:0] j);
    if (j + INDEX_BITS'(2) <= INDEX_BITS'(N - 1)) begin
      return {i, j + INDEX_BITS'(2)};
    end else if (j == INDEX_BITS'(N - 2)) begin
      return {i + INDEX_BITS'(1), i + INDEX_BITS'(1)};
    end
    return {i + INDEX_BITS'(1), i + INDEX_BITS'(2)};
  endfunction

  always_comb begin
    for (int L = 0; L < 2; L++) begin
      {step_i[L], step_j[L]} = walk_step(walk_i[L], walk_j[L]);
    end
  end

  // Load walkers of the next band, which run beside a band store. Each lane
  // starts its load 1 to 4 cycles after the store, so that its reads fall
  // two entries of the A,A,B,B pattern away from the store's writes and
  // always use the other bank. The next band's rows are three entries
  // shorter than the stored band's, so a load never overtakes the store on
  // a register file word that both use.
  logic [1:0]                 next_active;
  logic [1:0][PB-1:0]         next_p;
  logic [1:0][PB-1:0]         next_last;
  logic [1:0][INDEX_BITS-1:0] next_i;
  logic [1:0][INDEX_BITS-1:0] next_j;
  logic [1:0][2:0]            next_delay;
  logic [INDEX_BITS-1:0]      next_row0;
  logic                       next_load;
  logic [1:0]                 next_go;

  assign next_go[0] = next_active[0] && next_delay[0] == 3'd0;
  assign next_go[1] = next_active[1] && next_delay[1] == 3'd0;

  // band bounds
  logic [EB-1:0]         band_first;
  logic [EB-1:0]         band_end;
  logic [INDEX_BITS-1:0] band_diagonal;

  // the last channel band also takes P(osc, osc)
  assign band_diagonal = INDEX_BITS'(3 * band);
  assign band_first = DIAGONAL_ENTRY[WORD_BITS'(band_diagonal)];
  assign band_end = (band == 4'(CHANNELS - 1)) ? EB'(ENTRIES - 1) :
                    DIAGONAL_ENTRY[WORD_BITS'(band_diagonal + INDEX_BITS'(3))] - EB'(1);

  logic [INDEX_BITS-1:0] following_diagonal;
  logic [EB-1:0]         following_first;
  logic [EB-1:0]         following_end;
  logic [1:0][PB-1:0]    store_start;
  logic [1:0][PB-1:0]    load_start;
  logic [1:0][1:0]       load_offset;

  assign following_diagonal = band_diagonal + INDEX_BITS'(3);
  assign following_first = DIAGONAL_ENTRY[WORD_BITS'(following_diagonal)];
  assign following_end = (band >= 4'(CHANNELS - 2)) ? EB'(ENTRIES - 1) :
                         DIAGONAL_ENTRY[WORD_BITS'(following_diagonal + INDEX_BITS'(3))] - EB'(1);

  always_comb begin
    for (int L = 0; L < 2; L++) begin
      store_start[L] = PB'((band_first + EB'(band_first[0] != 1'(L))) >> 1);
      load_start[L] = PB'((following_first + EB'(following_first[0] != 1'(L))) >> 1);
      load_offset[L] = 2'(load_start[L] - store_start[L] - PB'(1));
    end
  end

  // --------------------------------------------------------------------------
  // Phase 1 entries of the sweep: those that the next update needs for S
  // --------------------------------------------------------------------------
  logic [2:0]                 first_valid;
  logic [2:0][EB-1:0]         first_entry;
  logic [2:0][INDEX_BITS-1:0] first_i;
  logic [2:0][INDEX_BITS-1:0] first_j;
  logic [2:0][1:0]            first_class;
  logic [2:0][1:0]            first_rank;
  logic [2:0][2:0]            first_slot;

  assign first_valid = {column_valid & column_carrier, column_valid & column_carrier, column_valid};
  assign first_entry[0] = DIAGONAL_ENTRY[WORD_BITS'(column)];
  assign first_entry[1] = DIAGONAL_ENTRY[WORD_BITS'(column)] + EB'(OSC) - EB'(column);
  assign first_entry[2] = EB'(ENTRIES - 1);
  assign first_i = {INDEX_BITS'(OSC), column, column};
  assign first_j = {INDEX_BITS'(OSC), INDEX_BITS'(OSC), column};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      first_class[k] = {first_entry[k][0], first_entry[k][2]};
    end
    first_rank[0] = 2'd0;
    first_rank[1] = {1'b0, first_class[1] == first_class[0]};
    first_rank[2] = 2'(first_class[2] == first_class[0]) + 2'(first_class[2] == first_class[1]);
    for (int k = 0; k < 3; k++) begin
      first_slot[k] = {first_rank[k][1], first_entry[k][2], first_rank[k][0]};
    end
  end

  logic [2:0][EB-1:0]         phase_entry;
  logic [2:0]                 phase_valid;
  logic [2:0][2:0]            phase_slot;
  logic [2:0][INDEX_BITS-1:0] phase_i;
  logic [2:0][INDEX_BITS-1:0] phase_j;

  // --------------------------------------------------------------------------
  // Capture of the next measurement's columns
  // --------------------------------------------------------------------------
  function automatic logic [3:0] capture_targets(input logic [INDEX_BITS-1:0] i,
                                                 input logic [INDEX_BITS-1:0] j,
                                                 input logic [INDEX_BITS-1:0] col,
                                                 input logic carrier,
                                                 input logic valid);
    logic [3:0] targets;
    targets = 4'd0;
    if (valid && (i == col || j == col)) begin
      targets = targets | T_NA;
    end
    if (valid && carrier && j == INDEX_BITS'(OSC)) begin
      targets = targets | T_NB;
    end
    return targets;
  endfunction

  // --------------------------------------------------------------------------
  // Gather walk
  // --------------------------------------------------------------------------
  logic [EB-1:0] gather_entry;
  logic [EB-1:0] gather_step;

  assign gather_step = (counter < column_q || step == GATHER_B) ? EB'(N) - EB'(counter) - EB'(1) : EB'(1);

  // --------------------------------------------------------------------------
  // Registered selects of the operand multiplexers
  // --------------------------------------------------------------------------
  logic [1:0][1:0] a_select;
  logic [1:0][2:0] b_select;
  logic [1:0][2:0] c_select;
  logic [1:0][3:0] constant_select;

  // delayed copies: the sweep reads a cycle after its issue, a band store
  // takes its data a cycle after the register file read
  logic [1:0]       sweep_read;
  logic [1:0]       sweep_read_bank;
  logic [1:0][7:0]  sweep_read_address;
  logic [1:0]       pending_store;
  logic [1:0]       pending_store_bank;
  logic [1:0][7:0]  pending_store_address;
  logic [1:0]       pending_store_diagonal;
  logic [1:0][1:0]  pending_store_file;
  logic             pending_mw_store;

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] half_count;
  logic                  gather_last;

  assign half_count = INDEX_BITS'((N + 1) / 2 - 1);
  assign gather_last = (counter == INDEX_BITS'(N - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      done <= 1'b0;
      drain_count <= '0;
      counter <= '0;
      phase_cycle <= '0;
      phase_long <= 1'b0;
      walk_active <= '0;
      next_active <= '0;
      next_delay <= '0;
      next_load <= 1'b0;
      first_count <= '0;
      gain_lead <= 1'b0;
      columns_ready <= 1'b0;
    end else begin
      done <= 1'b0;
      columns_ready <= (first_count == 5'd1);
      if (first_count != 5'd0) begin
        first_count <= first_count - 5'd1;
      end
      case (step)
        IDLE: begin
          counter <= '0;
          phase_cycle <= '0;
          if (band_load || band_store) begin
            step <= band_store ? STORE : LOAD;
            next_load <= band_store & band_load;
            for (int L = 0; L < 2; L++) begin
              walk_active[L] <= (band_first + EB'(band_first[0] != 1'(L))) <= band_end;
              next_active[L] <= band_store && band_load &&
                                (following_first + EB'(following_first[0] != 1'(L))) <= following_end;
              next_delay[L] <= (load_offset[L] == 2'd0) ? 3'd4 : {1'b0, load_offset[L]};
            end
          end else if (peek) begin
            step <= PEEK;
          end else if (gather) begin
            step <= GATHER_A;
          end else if (column_add) begin
            step <= ADD;
          end else if (gain) begin
            gain_lead <= column_valid;
            step <= GAIN;
          end else if (sweep) begin
            walk_active <= 2'b11;
            phase_long <= (first_rank[2] == 2'd2) & first_valid[2];
            step <= column_valid ? PHASE1 : PHASE2;
          end else if (mw_read) begin
            step <= MW_READ;
          end else if (mw_write) begin
            step <= MW_WRITE;
          end
        end
        LOAD, STORE, PHASE2: begin
          for (int L = 0; L < 2; L++) begin
            if (walk_active[L] && walk_p[L] == walk_last[L]) begin
              walk_active[L] <= 1'b0;
            end
            if (next_go[L] && next_p[L] == next_last[L]) begin
              next_active[L] <= 1'b0;
            end
            if (next_delay[L] != 3'd0) begin
              next_delay[L] <= next_delay[L] - 3'd1;
            end
          end
          if ((walk_active[0] == 1'b0 || walk_p[0] == walk_last[0]) &&
              (walk_active[1] == 1'b0 || walk_p[1] == walk_last[1]) &&
              (next_active[0] == 1'b0 || (next_go[0] && next_p[0] == next_last[0])) &&
              (next_active[1] == 1'b0 || (next_go[1] && next_p[1] == next_last[1]))) begin
            step <= DRAINING;
            drain_count <= (step == LOAD || next_load) ? 5'(DRAIN_READ) :
                           ((step == STORE) ? 5'(DRAIN_STORE) : 5'(DRAIN_FMA));
          end
        end
        GATHER_A: begin
          counter <= counter + INDEX_BITS'(1);
          if (gather_last) begin
            counter <= '0;
            step <= carrier_q ? GATHER_B : DRAINING;
            drain_count <= 5'(DRAIN_READ);
          end
        end
        GATHER_B: begin
          counter <= counter + INDEX_BITS'(1);
          if (gather_last) begin
            step <= DRAINING;
            drain_count <= 5'(DRAIN_READ);
          end
        end
        ADD: begin
          counter <= counter + INDEX_BITS'(1);
          if (counter == half_count) begin
            step <= DRAINING;
            drain_count <= 5'(DRAIN_FMA);
          end
        end
        // The next sweep's S entries read K(column) and K(osc) first, so
        // those two lead, and the pairs follow in the walk's order of first
        // need. The sweep then starts before the gain has drained: each K
        // lands before its first read.
        GAIN: begin
          gain_lead <= 1'b0;
          if (!gain_lead) begin
            counter <= counter + INDEX_BITS'(1);
          end
          if (!gain_lead && counter == half_count) begin
            step <= DRAINING;
            drain_count <= 5'(DRAIN_GAIN);
          end
        end
        PHASE1: begin
          phase_cycle <= phase_cycle + 3'd1;
          if (phase_cycle == (phase_long ? 3'd7 : 3'd3)) begin
            step <= PHASE2;
            first_count <= 5'(FIRST_LANDED);
          end
        end
        PEEK, MW_READ: begin
          step <= DRAINING;
          drain_count <= 5'd3;
        end
        MW_WRITE: begin
          step <= DRAINING;
          drain_count <= 5'd2;
        end
        DRAINING: begin
          drain_count <= drain_count - 5'd1;
          if (drain_count == 5'd1) begin
            step <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Walk and command arguments
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      band_row0 <= band_diagonal;
      next_row0 <= following_diagonal;
      for (int L = 0; L < 2; L++) begin
        next_p[L] <= load_start[L];
        next_last[L] <= PB'((following_end - EB'(following_end[0] != 1'(L))) >> 1);
        next_i[L] <= following_diagonal;
        next_j[L] <= following_diagonal + INDEX_BITS'(following_first[0] != 1'(L));
      end
      column_q <= column;
      carrier_q <= column_carrier;
      next_valid_q <= column_valid;
      phase_entry <= first_entry;
      phase_valid <= first_valid;
      phase_slot <= first_slot;
      phase_i <= first_i;
      phase_j <= first_j;
      gather_entry <= EB'(column);
      for (int L = 0; L < 2; L++) begin
        if (band_load || band_store) begin
          walk_p[L] <= PB'((band_first + EB'(band_first[0] != 1'(L))) >> 1);
          walk_last[L] <= PB'((band_end - EB'(band_end[0] != 1'(L))) >> 1);
          walk_i[L] <= band_diagonal;
          walk_j[L] <= band_diagonal + INDEX_BITS'(band_first[0] != 1'(L));
        end else begin
          walk_p[L] <= '0;
          walk_last[L] <= PB'((ENTRIES - 1 - ((ENTRIES - 1) % 2 != L ? 1 : 0)) / 2);
          walk_i[L] <= '0;
          walk_j[L] <= INDEX_BITS'(L);
        end
      end
    end else begin
      if (step == LOAD || step == STORE || step == PHASE2) begin
        for (int L = 0; L < 2; L++) begin
          walk_p[L] <= walk_p[L] + PB'(1);
          walk_i[L] <= step_i[L];
          walk_j[L] <= step_j[L];
        end
      end
      if (step == STORE) begin
        for (int L = 0; L < 2; L++) begin
          if (next_go[L]) begin
            next_p[L] <= next_p[L] + PB'(1);
            {next_i[L], next_j[L]} <= walk_step(next_i[L], next_j[L]);
          end
        end
      end
      if (step == GATHER_A || step == GATHER_B) begin
        gather_entry <= gather_entry + gather_step;
        if (step == GATHER_A && gather_last) begin
          gather_entry <= EB'(OSC);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane commands
  // --------------------------------------------------------------------------
  logic [1:0]            sweep_skip;
  logic [1:0][EB-1:0]    walk_entry;
  logic [1:0][7:0]       walk_address;
  logic [7:0]            gather_address;
  logic [2:0][7:0]       phase_address;

  // the bank address counts pairs of entries within groups of four
  assign gather_address = {gather_entry[EB-1:3], gather_entry[1]};

  always_comb begin
    for (int L = 0; L < 2; L++) begin
      walk_address[L] = {walk_p[L][PB-1:2], walk_p[L][0]};
    end
    for (int k = 0; k < 3; k++) begin
      phase_address[k] = {phase_entry[k][EB-1:3], phase_entry[k][1]};
    end
  end

  logic [1:0]            phase_hit;
  logic [1:0][1:0]       phase_pick;
  logic [INDEX_BITS-1:0] add_index0;
  logic [INDEX_BITS-1:0] add_index1;

  assign add_index0 = {counter[INDEX_BITS-2:0], 1'b0};
  assign add_index1 = {counter[INDEX_BITS-2:0], 1'b1};

  always_comb begin
    for (int L = 0; L < 2; L++) begin
      walk_entry[L] = {walk_p[L], 1'(L)};
      sweep_skip[L] = 1'b0;
      phase_hit[L] = 1'b0;
      phase_pick[L] = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (phase_valid[k] && phase_entry[k] == walk_entry[L]) begin
          sweep_skip[L] = 1'b1;
        end
        if (phase_valid[k] && phase_entry[k][0] == 1'(L) && phase_slot[k] == phase_cycle) begin
          phase_hit[L] = 1'b1;
          phase_pick[L] = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
      read <= '0;
      store <= '0;
      sweep_read <= '0;
      pending_store <= '0;
      pending_mw_store <= 1'b0;
    end else begin
      issue <= '0;
      read <= sweep_read;
      store <= pending_store;
      sweep_read <= '0;
      pending_store <= '0;
      pending_mw_store <= 1'b0;
      case (step)
        LOAD: begin
          for (int L = 0; L < 2; L++) begin
            read[L] <= walk_active[L];
          end
        end
        STORE: begin
          pending_store <= walk_active;
          read <= next_go;
        end
        PEEK: begin
          read[phase_entry[0][0]] <= 1'b1;
        end
        GATHER_A, GATHER_B: begin
          read[gather_entry[0]] <= 1'b1;
        end
        ADD, GAIN: begin
          issue[0] <= 1'b1;
          issue[1] <= (add_index1 <= INDEX_BITS'(N - 1)) | gain_lead;
        end
        PHASE1: begin
          issue <= phase_hit;
          sweep_read <= phase_hit;
        end
        PHASE2: begin
          for (int L = 0; L < 2; L++) begin
            issue[L] <= walk_active[L] & !sweep_skip[L];
            sweep_read[L] <= walk_active[L] & !sweep_skip[L];
          end
        end
        MW_READ: begin
          read[mw_bank[1]] <= 1'b1;
        end
        MW_WRITE: begin
          pending_store[mw_bank[1]] <= 1'b1;
          pending_mw_store <= 1'b1;
        end
        default: begin
        end
      endcase
      for (int L = 0; L < 2; L++) begin
        if (predict_issue[L]) begin
          issue[L] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= sweep_read_bank;
    read_address <= sweep_read_address;
    read_targets <= '0;
    store_bank <= pending_store_bank;
    store_address <= pending_store_address;
    store_diagonal <= pending_store_diagonal;
    for (int L = 0; L < 2; L++) begin
      store_data[L] <= pending_mw_store ? mw_wdata :
                       (pending_store_file[L] == 2'd0) ? data_p[L] :
                       (pending_store_file[L] == 2'd1) ? data_na[L] : data_nb[L];
    end

    for (int L = 0; L < 2; L++) begin
      issue_write[L] <= 1'b0;
      issue_diagonal[L] <= 1'b0;
      issue_targets[L] <= '0;
      c_from_bank[L] <= 1'b0;
      case (step)
        LOAD: begin
          read_bank[L] <= walk_p[L][1];
          read_address[L] <= walk_address[L];
          read_targets[L] <= file_target(band_file(2'(walk_i[L] - band_row0), walk_j[L]));
          read_index_a[L] <= band_index(2'(walk_i[L] - band_row0), walk_j[L]);
          read_index_b[L] <= band_index(2'(walk_i[L] - band_row0), walk_j[L]);
        end
        STORE: begin
          index_p[L] <= band_index(2'(walk_i[L] - band_row0), walk_j[L]);
          index_na[L] <= band_index(2'(walk_i[L] - band_row0), walk_j[L]);
          index_nb[L] <= band_index(2'(walk_i[L] - band_row0), walk_j[L]);
          pending_store_file[L] <= band_file(2'(walk_i[L] - band_row0), walk_j[L]);
          pending_store_bank[L] <= walk_p[L][1];
          pending_store_address[L] <= walk_address[L];
          pending_store_diagonal[L] <= (walk_i[L] == walk_j[L]);
          read_bank[L] <= next_p[L][1];
          read_address[L] <= {next_p[L][PB-1:2], next_p[L][0]};
          read_targets[L] <= file_target(band_file(2'(next_i[L] - next_row0), next_j[L]));
          read_index_a[L] <= band_index(2'(next_i[L] - next_row0), next_j[L]);
          read_index_b[L] <= band_index(2'(next_i[L] - next_row0), next_j[L]);
        end
        GATHER_A, GATHER_B: begin
          read_bank[L] <= gather_entry[2];
          read_address[L] <= gather_address;
          read_targets[L] <= (step == GATHER_A) ? T_NA : T_NB;
          read_index_a[L] <= counter;
          read_index_b[L] <= counter;
        end
        ADD: begin
          index_na[L] <= (L == 0) ? add_index0 : add_index1;
          index_nb[L] <= (L == 0) ? add_index0 : add_index1;
          a_select[L] <= A_NA;
          b_select[L] <= B_ONE;
          c_select[L] <= C_NB;
          issue_targets[L] <= T_P;
          issue_index_a[L] <= (L == 0) ? add_index0 : add_index1;
        end
        GAIN: begin
          a_select[L] <= A_P;
          b_select[L] <= B_W;
          c_select[L] <= C_ZERO;
          issue_targets[L] <= T_K;
          if (gain_lead) begin
            index_p[L] <= (L == 0) ? column_q : INDEX_BITS'(OSC);
            issue_index_a[L] <= (L == 0) ? column_q : INDEX_BITS'(OSC);
          end else begin
            index_p[L] <= (L == 0) ? add_index0 : add_index1;
            issue_index_a[L] <= (L == 0) ? add_index0 : add_index1;
          end
        end
        PHASE1: begin
          index_p[L] <= phase_i[phase_pick[L]];
          index_k[L] <= phase_j[phase_pick[L]];
          a_select[L] <= A_MINUS_P;
          b_select[L] <= B_K;
          c_from_bank[L] <= 1'b1;
          issue_bank[L] <= phase_entry[phase_pick[L]][2];
          issue_write[L] <= 1'b1;
          issue_address[L] <= phase_address[phase_pick[L]];
          issue_diagonal[L] <= (phase_i[phase_pick[L]] == phase_j[phase_pick[L]]);
          issue_targets[L] <= capture_targets(phase_i[phase_pick[L]], phase_j[phase_pick[L]],
                                              column_q, carrier_q, next_valid_q);
          issue_index_a[L] <= (phase_i[phase_pick[L]] == column_q) ? phase_j[phase_pick[L]] : phase_i[phase_pick[L]];
          issue_index_b[L] <= phase_i[phase_pick[L]];
          sweep_read_bank[L] <= phase_entry[phase_pick[L]][2];
          sweep_read_address[L] <= phase_address[phase_pick[L]];
        end
        PHASE2: begin
          index_p[L] <= walk_i[L];
          index_k[L] <= walk_j[L];
          a_select[L] <= A_MINUS_P;
          b_select[L] <= B_K;
          c_from_bank[L] <= 1'b1;
          issue_bank[L] <= walk_p[L][1];
          issue_write[L] <= 1'b1;
          issue_address[L] <= walk_address[L];
          issue_diagonal[L] <= (walk_i[L] == walk_j[L]);
          issue_targets[L] <= capture_targets(walk_i[L], walk_j[L], column_q, carrier_q, next_valid_q);
          issue_index_a[L] <= (walk_i[L] == column_q) ? walk_j[L] : walk_i[L];
          issue_index_b[L] <= walk_i[L];
          sweep_read_bank[L] <= walk_p[L][1];
          sweep_read_address[L] <= walk_address[L];
        end
        // the diagonal of the column, captured for S alone
        PEEK: begin
          read_bank[L] <= phase_entry[0][2];
          read_address[L] <= phase_address[0];
          read_targets[L] <= T_NA;
          read_index_a[L] <= column_q;
          read_index_b[L] <= column_q;
        end
        MW_READ: begin
          read_bank[L] <= mw_bank[0];
          read_address[L] <= mw_address;
        end
        MW_WRITE: begin
          pending_store_bank[L] <= mw_bank[0];
          pending_store_address[L] <= mw_address;
          pending_store_diagonal[L] <= 1'b0;
        end
        default: begin
        end
      endcase

      // predict operations from the band buffer
      if (predict_issue[L]) begin
        a_select[L] <= A_CONSTANT;
        constant_select[L] <= predict_constant[L];
        case (predict_b_source[L])
          2'd0: begin
            b_select[L] <= B_P;
            index_p[L] <= predict_b_index[L];
          end
          2'd1: begin
            b_select[L] <= B_NA;
            index_na[L] <= predict_b_index[L];
          end
          2'd2: begin
            b_select[L] <= B_NB;
            index_nb[L] <= predict_b_index[L];
          end
          default: begin
            b_select[L] <= B_ONE;
          end
        endcase
        case (predict_c_source[L])
          2'd0: begin
            c_select[L] <= C_P;
            index_p[L] <= predict_c_index[L];
          end
          2'd1: begin
            c_select[L] <= C_NA;
            index_na[L] <= predict_c_index[L];
          end
          2'd2: begin
            c_select[L] <= C_NB;
            index_nb[L] <= predict_c_index[L];
          end
          default: begin
            c_select[L] <= C_K;
            index_k[L] <= predict_c_index[L];
          end
        endcase
        issue_targets[L] <= file_target(predict_target[L]);
        issue_index_a[L] <= predict_target_index[L];
        issue_index_b[L] <= predict_target_index[L];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand multiplexers
  // --------------------------------------------------------------------------
  always_comb begin
    for (int L = 0; L < 2; L++) begin
      case (a_select[L])
        A_P:       a[L] = data_p[L];
        A_MINUS_P: a[L] = {~data_p[L][31], data_p[L][30:0]};
        A_NA:      a[L] = data_na[L];
        default:   a[L] = (constant_select[L] > 4'd9) ? 32'd0 : constants[constant_select[L]];
      endcase
      case (b_select[L])
        B_K:     b[L] = data_k[L];
        B_P:     b[L] = data_p[L];
        B_NA:    b[L] = data_na[L];
        B_NB:    b[L] = data_nb[L];
        B_W:     b[L] = gain_w;
        default: b[L] = 32'h3F800000;
      endcase
      case (c_select[L])
        C_P:     c[L] = data_p[L];
        C_NA:    c[L] = data_na[L];
        C_NB:    c[L] = data_nb[L];
        C_K:     c[L] = data_k[L];
        default: c[L] = 32'd0;
      endcase
    end
  end

endmodule
