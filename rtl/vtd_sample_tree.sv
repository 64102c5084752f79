// ============================================================================
// vtd_sample_tree.sv : sample and strobe distribution to channels
// ============================================================================
module vtd_sample_tree #(
  parameter int CHANNELS = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               sample_data,
  input  logic                      sample_valid,
  input  logic                      epoch_strobe,
  input  logic                      rate_load,
  output logic [CHANNELS-1:0][15:0] channel_data,
  output logic [CHANNELS-1:0]       channel_valid,
  output logic [CHANNELS-1:0]       channel_strobe,
  output logic [CHANNELS-1:0]       channel_load
);

  // Channel c sits in tile column c mod COLUMNS
  localparam int COLUMNS = 4;

  // Root registers at the south pins
  logic [15:0] root_data;
  logic        root_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_data  <= 16'd0;
      root_valid <= 1'b0;
    end else begin
      root_data  <= sample_data;
      root_valid <= sample_valid;
    end
  end

  // Stage 1, one per tile column
  logic [COLUMNS-1:0][15:0] column_data;
  logic [COLUMNS-1:0]       column_valid;
  logic [COLUMNS-1:0]       column_strobe;
  logic [COLUMNS-1:0]       column_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_data   <= '0;
      column_valid  <= '0;
      column_strobe <= '0;
      column_load   <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_data[column]   <= root_data;
        column_valid[column]  <= root_valid;
        column_strobe[column] <= epoch_strobe;
        column_load[column]   <= rate_load;
      end
    end
  end

  // Stage 2 at each tile, stage 3 at the channel inputs
  logic [CHANNELS-1:0][15:0] tile_data;
  logic [CHANNELS-1:0]       tile_valid;
  logic [CHANNELS-1:0]       tile_strobe;
  logic [CHANNELS-1:0]       tile_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_data      <= '0;
      tile_valid     <= '0;
      tile_strobe    <= '0;
      tile_load      <= '0;
      channel_data   <= '0;
      channel_valid  <= '0;
      channel_strobe <= '0;
      channel_load   <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        tile_data[channel]      <= column_data[channel % COLUMNS];
        tile_valid[channel]     <= column_valid[channel % COLUMNS];
        tile_strobe[channel]    <= column_strobe[channel % COLUMNS];
        tile_load[channel]      <= column_load[channel % COLUMNS];
        channel_data[channel]   <= tile_data[channel];
        channel_valid[channel]  <= tile_valid[channel];
        channel_strobe[channel] <= tile_strobe[channel];
        channel_load[channel]   <= tile_load[channel];
      end
    end
  end

endmodule
