// Hierarchical Z bank
module vrast_hiz_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // Read for the walker's group
  input  logic        read_enable,
  input  logic        read_macro,
  input  logic [7:0]  read_address,

  // Test and update of the tile read at the last edge
  input  logic        test,
  input  logic        test_full,
  input  logic        test_forward,
  input  logic        test_macro,
  input  logic [7:0]  test_address,
  input  logic        test_upper,
  input  logic [15:0] tile_zmin,
  input  logic [15:0] tile_zmax,
  input  logic        depth_greater,
  output logic        rejected,

  // Clear
  input  logic        clear_write,
  input  logic [7:0]  clear_address
);

  localparam logic [63:0] CLEAR_WORD = {16'hffff, 16'h0000, 16'hffff, 16'h0000};

  logic [1:0][63:0] read_data;
  logic [63:0]      forward_word;
  logic [63:0]      stored_word;
  logic [63:0]      write_word;

  // Select the stored word
  assign stored_word = test_forward ? forward_word : read_data[test_macro];

  // Test the tile against the stored bounds
  logic [15:0] stored_min;
  logic [15:0] stored_max;
  logic [15:0] new_min;
  logic [15:0] new_max;

  assign stored_min = test_upper ? stored_word[47:32] : stored_word[15:0];
  assign stored_max = test_upper ? stored_word[63:48] : stored_word[31:16];

  always_comb begin
    new_min = stored_min;
    new_max = stored_max;
    if (depth_greater) begin
      rejected = tile_zmax <= stored_min;
      if (!rejected) begin
        new_max = (tile_zmax > stored_max) ? tile_zmax : stored_max;
        if (test_full && tile_zmin > stored_min) begin
          new_min = tile_zmin;
        end
      end
    end else begin
      rejected = tile_zmin >= stored_max;
      if (!rejected) begin
        new_min = (tile_zmin < stored_min) ? tile_zmin : stored_min;
        if (test_full && tile_zmax < stored_max) begin
          new_max = tile_zmax;
        end
      end
    end
  end

  // Merge the new half into the word
  assign write_word = test_upper ? {new_max, new_min, stored_word[31:0]}
                                 : {stored_word[63:32], new_max, new_min};

  // Keep the last written word for a read of the same word at the same edge
  // The word is clocked only in the cycles that test a tile.
  logic forward_clk;

  vrast_clock_gate u_forward_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (test),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= write_word;
  end

  // Drive the two macros
  // The walker is stalled whenever a read and a test write would meet in one macro,
  // and a clear write takes the macro over from a test write.
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_address;
  logic [63:0]      macro_data;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic write_here;
      write_here = test && (int'(test_macro) == m);
      macro_write[m] = clear_write || write_here;
      macro_enable[m] = macro_write[m] || (read_enable && (int'(read_macro) == m));
      if (clear_write) begin
        macro_address[m] = clear_address;
      end else if (write_here) begin
        macro_address[m] = test_address;
      end else begin
        macro_address[m] = read_address;
      end
    end
  end

  assign macro_data = clear_write ? CLEAR_WORD : write_word;

  // Macros, named for the floorplan
  vrast_sram_256x64 u_sram_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .address     (macro_address[0]),
    .write_data  (macro_data),
    .read_data   (read_data[0])
  );

  vrast_sram_256x64 u_sram_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .address     (macro_address[1]),
    .write_data  (macro_data),
    .read_data   (read_data[1])
  );

endmodule
