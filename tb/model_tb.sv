// Reference model unit test
module model_tb;
  import vrast_model_pkg::*;

  int errors = 0;

  // Report one comparison
  task automatic check(string what, longint seen, longint expected);
    if (seen !== expected) begin
      $display("MODEL FAIL %s: seen %0d, expected %0d", what, seen, expected);
      errors++;
    end
  endtask

  // Build a flat triangle from pixel vertices
  function automatic primitive_t flat(real x0, real y0, real x1, real y1, real x2, real y2,
                                      int depth, int tag);
    return make_primitive(longint'(x0 * 256), longint'(y0 * 256), longint'(x1 * 256),
                          longint'(y1 * 256), longint'(x2 * 256), longint'(y2 * 256),
                          longint'(depth) * 256, 0, 0, tag);
  endfunction

  // Coverage of one pixel, sample s in bit s
  function automatic int pixel_coverage(primitive_t p, int x, int y);
    triangle t;
    int coverage;
    t = new(p);
    coverage = 0;
    for (int s = 0; s < 4; s++)
      if (t.covered(x * 256 + sample_x(s), y * 256 + sample_y(s)))
        coverage |= 1 << s;
    return coverage;
  endfunction

  // Coverage by the unbiased rule: inside, or on a top-left edge
  function automatic bit reference_covered(primitive_t p, longint x, longint y);
    longint area;
    longint sigma;
    area = (p.x[2] - p.x[0]) * (p.y[1] - p.y[0]) - (p.y[2] - p.y[0]) * (p.x[1] - p.x[0]);
    if (area == 0)
      return 0;
    sigma = (area < 0) ? -1 : 1;
    for (int i = 0; i < 3; i++) begin
      int j;
      longint f;
      longint a;
      longint b;
      j = (i + 1) % 3;
      f = sigma * ((x - p.x[i]) * (p.y[j] - p.y[i]) - (y - p.y[i]) * (p.x[j] - p.x[i]));
      a = sigma * (p.y[j] - p.y[i]);
      b = -sigma * (p.x[j] - p.x[i]);
      if (f < 0)
        return 0;
      if (f == 0 && !(a > 0 || (a == 0 && b > 0)))
        return 0;
    end
    return 1;
  endfunction

  // Compare a walk with an expected list of groups
  task automatic check_walk(string what, primitive_t p, int expected_x[$], int expected_y[$],
                            int length);
    triangle t;
    int order_x[$];
    int order_y[$];
    t = new(p);
    t.walk(order_x, order_y);
    check({what, " length"}, order_x.size(), length);
    foreach (expected_x[k])
      if (k < order_x.size()) begin
        check($sformatf("%s group %0d x", what, k), order_x[k], expected_x[k]);
        check($sformatf("%s group %0d y", what, k), order_y[k], expected_y[k]);
      end
  endtask

  initial begin
    primitive_t p;
    raster_model model;
    beat_t beats[$];
    beat_t all[$];
    int count;

    // Check coverage of single pixels by hand
    $display("model_tb: coverage");
    p = flat(0, 0, 8, 0, 0, 8, 100, 1);
    check("corner pixel (0,0)", pixel_coverage(p, 0, 0), 'hf);
    check("pixel (7,0)", pixel_coverage(p, 7, 0), 'h5);
    check("pixel (0,7)", pixel_coverage(p, 0, 7), 'h5);
    check("pixel (3,3)", pixel_coverage(p, 3, 3), 'hf);
    check("pixel (4,4)", pixel_coverage(p, 4, 4), 'h0);

    // Check samples on left, right, top and bottom edges
    p = make_primitive(96, 0, 96, 2048, 2048, 2048, 0, 0, 0, 2);
    check("left edge pixel (0,5)", pixel_coverage(p, 0, 5), 'hb);
    p = make_primitive(96, 0, 96, 2048, -1856, 2048, 0, 0, 0, 3);
    check("right edge pixel (0,5)", pixel_coverage(p, 0, 5), 'h4);
    p = make_primitive(0, 288, 2048, 288, 0, 2048, 0, 0, 0, 4);
    check("top edge pixel (1,1)", pixel_coverage(p, 1, 1), 'hf);
    p = make_primitive(0, 288, 2048, 288, 0, -1472, 0, 0, 0, 5);
    check("bottom edge pixel (1,1)", pixel_coverage(p, 1, 1), 'h0);
    check("bottom edge pixel (1,0)", pixel_coverage(p, 1, 0), 'hf);

    // Compare the biased form with the plain rule on random triangles
    $display("model_tb: random triangles against the plain rule");
    void'($urandom(7));
    for (int n = 0; n < 300; n++) begin
      triangle t;
      longint v[6];
      for (int k = 0; k < 6; k++)
        v[k] = longint'($urandom_range(0, 24 * 256)) - 4 * 256;
      if (n % 3 == 0)
        for (int k = 0; k < 6; k++)
          v[k] = (v[k] / 64) * 64 + 32;
      p = make_primitive(v[0], v[1], v[2], v[3], v[4], v[5], 0, 0, 0, n);
      t = new(p);
      for (int y = 0; y < 20; y++)
        for (int x = 0; x < 20; x++)
          for (int s = 0; s < 4; s++)
            if (t.covered(x * 256 + sample_x(s), y * 256 + sample_y(s)) !==
                reference_covered(p, x * 256 + sample_x(s), y * 256 + sample_y(s))) begin
              $display("MODEL FAIL triangle %0d pixel (%0d,%0d) sample %0d", n, x, y, s);
              errors++;
            end
    end

    // Check the walk order of two known boxes
    $display("model_tb: walk order");
    p = flat(53, 18, 17, 58, 90, 60, 100, 6);
    check_walk("top vertex inside the row", p,
               '{3, 4, 5, 2, 1, 1, 2, 3, 4, 5, 5, 4, 3, 2, 1},
               '{1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3}, 15);
    p = flat(17, 18, 53, 58, 90, 40, 100, 7);
    check_walk("top vertex at the west edge", p,
               '{1, 2, 3, 4, 5, 5, 4, 3, 2, 1, 1, 2, 3, 4, 5},
               '{1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3}, 15);
    p = flat(104, 0, 0, 208, 208, 208, 100, 8);
    check_walk("design review triangle", p, '{6, 7, 8, 9, 10, 11, 12, 5, 4, 3, 2, 1, 0, 0, 1},
               '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1}, 169);

    // Check a flat range and a sloped range
    $display("model_tb: tile depth ranges");
    begin
      triangle t;
      int low;
      int high;
      p = make_primitive(0, 0, 4096, 0, 0, 4096, 100 * 256, 65536, 0, 9);
      t = new(p);
      t.tile_depth(1, 0, low, high);
      check("sloped tile min", low, 108);
      check("sloped tile max", high, 116);
      p = make_primitive(0, 0, 4096, 0, 0, 4096, 100 * 256 + 1, 0, 0, 9);
      t = new(p);
      t.tile_depth(0, 0, low, high);
      check("fractional tile min", low, 100);
      check("fractional tile max", high, 101);
    end

    // Reject the full tiles of a repeated triangle, depth less
    $display("model_tb: hierarchical Z");
    model = new(16, 0);
    p = flat(0, 0, 64, 0, 0, 64, 100, 10);
    model.run(p, 0, primitive_start(), beats);
    check("less first pass rejects", model.rejected_tiles, 0);
    count = beats.size();
    beats.delete();
    model.run(p, 1, primitive_start(), beats);
    check("less second pass rejects", model.rejected_tiles, 21);
    if (beats.size() == 0 || beats.size() >= count) begin
      $display("MODEL FAIL second pass sends %0d beats of %0d", beats.size(), count);
      errors++;
    end
    beats.delete();
    p = flat(0, 0, 64, 0, 0, 64, 50, 11);
    model.run(p, 2, primitive_start(), beats);
    check("less nearer pass rejects", model.rejected_tiles, 21);
    check("less nearer pass beats", beats.size(), count);

    // Reject the full tiles of a repeated triangle, depth greater
    model = new(16, 1);
    beats.delete();
    p = flat(0, 0, 64, 0, 0, 64, 100, 12);
    model.run(p, 0, primitive_start(), beats);
    model.run(p, 1, primitive_start(), beats);
    check("greater second pass rejects", model.rejected_tiles, 21);
    p = flat(0, 0, 64, 0, 0, 64, 150, 13);
    beats.delete();
    model.run(p, 2, primitive_start(), beats);
    check("greater farther pass beats", beats.size(), count);

    // Replay from every checkpoint of a triangle
    $display("model_tb: replay from checkpoints");
    p = flat(30.5, 3.25, 5.75, 70.5, 101.125, 45.0, 100, 14);
    model = new(16, 0);
    all.delete();
    model.run(p, 0, primitive_start(), all);
    for (int k = 0; k < all.size(); k++) begin
      model = new(16, 0);
      beats.delete();
      model.run(p, 0, after_beat(all[k]), beats);
      check($sformatf("replay after beat %0d length", k), beats.size(), all.size() - k - 1);
      foreach (beats[j])
        if (beats[j].lanes !== all[k + 1 + j].lanes) begin
          $display("MODEL FAIL replay after beat %0d, beat %0d differs", k, j);
          errors++;
        end
    end

    // Check that eight pixels a cycle give the same quads
    $display("model_tb: eight pixels a cycle");
    begin
      int quads16[$];
      int quads8[$];
      model = new(8, 0);
      beats.delete();
      model.run(p, 0, primitive_start(), beats);
      foreach (all[k])
        for (int lane = 0; lane < 4; lane++)
          if (all[k].lanes[lane] != 0)
            quads16.push_back(int'(all[k].lanes[lane][31:0]));
      foreach (beats[k])
        for (int lane = 0; lane < 4; lane++)
          if (beats[k].lanes[lane] != 0) begin
            if (lane > 1) begin
              $display("MODEL FAIL eight pixels a cycle uses lane %0d", lane);
              errors++;
            end
            quads8.push_back(int'(beats[k].lanes[lane][31:0]));
          end
      quads16.sort();
      quads8.sort();
      check("eight pixels quad count", quads8.size(), quads16.size());
      foreach (quads16[k])
        if (k < quads8.size())
          check("eight pixels quad", quads8[k], quads16[k]);
    end

    // Check the beat layout
    $display("model_tb: beat layout");
    begin
      logic [3:0][59:0] lanes;
      logic [255:0] data;
      lanes = '0;
      lanes[2] = {6'b0, 16'habcd, 6'b0, 8'd7, 8'd9, 16'h8001};
      data = pack_beat(lanes, 37, 70000);
      check("sequence", data[15:0], 70000 % 65536);
      check("lane 2 coverage", data[16 + 120 +: 16], 'h8001);
      check("lane 2 x", data[16 + 120 + 16 +: 8], 9);
      check("lane 2 y", data[16 + 120 + 24 +: 8], 7);
      check("lane 2 slot", data[16 + 120 + 32 +: 6], 37);
      check("lane 2 tag", data[16 + 120 + 38 +: 16], 'habcd);
      check("lane 1 empty", data[16 + 60 +: 60], 0);
      p = make_primitive(-5, 70000, 1, -2, 3, 4, -6, 7, -8, 'hbeef);
      check("primitive round trip", decode_primitive(encode_primitive(p)).y[0], 70000);
      check("primitive round trip sign", decode_primitive(encode_primitive(p)).zy, -8);
    end

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
