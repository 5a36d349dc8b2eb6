// Setup unit test
module setup_tb;

  import vrast_pkg::*;

  logic         clk = 1'b0;
  logic         reset;
  logic         test_enable;
  logic         reset_requested = 1'b0;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         record_valid;
  record_t      record;
  logic         busy;

  always #5 clk = ~clk;

  vrast_setup dut (.*);

  // A triangle as the sender gives it
  typedef struct {
    longint x [3];
    longint y [3];
    longint z0;
    longint zx;
    longint zy;
    int     tag;
  } triangle_t;

  typedef struct {
    triangle_t triangle;
    int        sent_cycle;
  } sent_t;

  sent_t  sent [$];
  int     errors = 0;
  int     checked = 0;
  int     empties = 0;
  int     negatives = 0;
  int     cycle = 0;

  // Stop a hung run
  initial begin
    #5000000;
    $display("UNIT FAIL setup: watchdog");
    $finish;
  end

  always @(posedge clk) cycle++;

  // Pack a triangle into a beat
  function automatic logic [255:0] pack(input triangle_t t);
    logic [255:0] beat;
    beat[23:0] = 24'(t.x[0]);
    beat[47:24] = 24'(t.y[0]);
    beat[71:48] = 24'(t.x[1]);
    beat[95:72] = 24'(t.y[1]);
    beat[119:96] = 24'(t.x[2]);
    beat[143:120] = 24'(t.y[2]);
    beat[175:144] = 32'(t.z0);
    beat[207:176] = 32'(t.zx);
    beat[239:208] = 32'(t.zy);
    beat[255:240] = 16'(t.tag);
    return beat;
  endfunction

  function automatic longint floor_div(input longint a, input longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q--;
    return q;
  endfunction

  function automatic longint ceil_div(input longint a, input longint b);
    return -floor_div(-a, b);
  endfunction

  function automatic longint min3(input longint a, input longint b, input longint c);
    longint m = a;
    if (b < m) m = b;
    if (c < m) m = c;
    return m;
  endfunction

  function automatic longint max3(input longint a, input longint b, input longint c);
    longint m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    return m;
  endfunction

  function automatic longint clamp(input longint v, input longint low, input longint high);
    if (v < low) return low;
    if (v > high) return high;
    return v;
  endfunction

  // Raw edge function of the specification
  function automatic longint edge_function(input triangle_t t, input int i, input longint x, input longint y);
    int b = (i + 1) % 3;
    return (x - t.x[i]) * (t.y[b] - t.y[i]) - (y - t.y[i]) * (t.x[b] - t.x[i]);
  endfunction

  // Evaluate the specification's formulas directly
  task automatic reference(input triangle_t t, output record_t expected, output logic empty);
    longint area;
    longint sigma;
    longint a [3];
    longint b [3];
    longint bias [3];
    longint pixel_x0, pixel_x1, pixel_y0, pixel_y1;
    longint box_x0, box_x1, box_y0, box_y1;
    int     top;
    longint start_x, start_y;

    area = edge_function(t, 0, t.x[2], t.y[2]);
    sigma = area < 0 ? -1 : 1;
    for (int i = 0; i < 3; i++) begin
      int n = (i + 1) % 3;
      a[i] = sigma * (t.y[n] - t.y[i]);
      b[i] = -sigma * (t.x[n] - t.x[i]);
      bias[i] = (a[i] > 0 || (a[i] == 0 && b[i] > 0)) ? 0 : 1;
    end

    pixel_x0 = floor_div(min3(t.x[0], t.x[1], t.x[2]), 256);
    pixel_x1 = ceil_div(max3(t.x[0], t.x[1], t.x[2]), 256) - 1;
    pixel_y0 = floor_div(min3(t.y[0], t.y[1], t.y[2]), 256);
    pixel_y1 = ceil_div(max3(t.y[0], t.y[1], t.y[2]), 256) - 1;
    if (pixel_x0 < 0) pixel_x0 = 0;
    if (pixel_y0 < 0) pixel_y0 = 0;
    if (pixel_x1 > 511) pixel_x1 = 511;
    if (pixel_y1 > 511) pixel_y1 = 511;
    empty = area == 0 || pixel_x1 < pixel_x0 || pixel_y1 < pixel_y0;
    box_x0 = pixel_x0 / 16;
    box_x1 = pixel_x1 / 16;
    box_y0 = pixel_y0 / 16;
    box_y1 = pixel_y1 / 16;

    top = 0;
    for (int i = 1; i < 3; i++) begin
      if (t.y[i] < t.y[top] || (t.y[i] == t.y[top] && t.x[i] < t.x[top])) top = i;
    end
    start_x = clamp(floor_div(t.x[top], 4096), box_x0, box_x1);
    start_y = clamp(floor_div(t.y[top], 4096), box_y0, box_y1);

    expected.tag = 16'(t.tag);
    expected.empty = empty;
    expected.box_x0 = 5'(box_x0);
    expected.box_x1 = 5'(box_x1);
    expected.box_y0 = 5'(box_y0);
    expected.box_y1 = 5'(box_y1);
    expected.box_column0 = BOX_COLUMN_W'((pixel_x0 % 16) / 4);
    expected.box_column1 = BOX_COLUMN_W'((pixel_x1 % 16) / 4);
    expected.box_row0 = BOX_ROW_W'((pixel_y0 % 16) / 2);
    expected.box_row1 = BOX_ROW_W'((pixel_y1 % 16) / 2);
    expected.start_x = 5'(start_x);
    expected.start_y = 5'(start_y);
    for (int i = 0; i < 3; i++) begin
      expected.edge_a[i] = STEP_W'(a[i]);
      expected.edge_b[i] = STEP_W'(b[i]);
      expected.edge_start[i] = EDGE_W'(sigma * edge_function(t, i, 4096 * start_x, 4096 * start_y) - bias[i]);
    end
    expected.z_start = ZQ_W'(256 * t.z0 + t.zx * 16 * start_x + t.zy * 16 * start_y);
    expected.z_dx = 32'(t.zx);
    expected.z_dy = 32'(t.zy);
  endtask

  // Compare each record with the reference
  always @(negedge clk) begin
    record_t expected;
    logic    empty;
    sent_t   item;
    if (!reset && record_valid === 1'b1) begin
      if (sent.size() == 0) begin
        errors++;
        $display("setup: record without a beat");
      end else begin
        item = sent.pop_front();
        reference(item.triangle, expected, empty);
        checked++;
        if (empty) empties++;
        if (cycle - item.sent_cycle != 4) begin
          errors++;
          $display("setup: record after %0d cycles, expected 4", cycle - item.sent_cycle);
        end
        if (record.empty !== empty) begin
          errors++;
          $display("setup: empty %b expected %b for (%0d,%0d) (%0d,%0d) (%0d,%0d)", record.empty, empty,
                   item.triangle.x[0], item.triangle.y[0], item.triangle.x[1], item.triangle.y[1],
                   item.triangle.x[2], item.triangle.y[2]);
        end else if (!empty && record !== expected) begin
          errors++;
          if (errors < 10) begin
            $display("setup: record differs for (%0d,%0d) (%0d,%0d) (%0d,%0d)",
                     item.triangle.x[0], item.triangle.y[0], item.triangle.x[1], item.triangle.y[1],
                     item.triangle.x[2], item.triangle.y[2]);
            $display("  box %0d..%0d %0d..%0d / %0d..%0d %0d..%0d, start %0d,%0d / %0d,%0d",
                     record.box_x0, record.box_x1, record.box_y0, record.box_y1,
                     expected.box_x0, expected.box_x1, expected.box_y0, expected.box_y1,
                     record.start_x, record.start_y, expected.start_x, expected.start_y);
            $display("  box columns %0d..%0d / %0d..%0d, row pairs %0d..%0d / %0d..%0d",
                     record.box_column0, record.box_column1, expected.box_column0, expected.box_column1,
                     record.box_row0, record.box_row1, expected.box_row0, expected.box_row1);
            for (int i = 0; i < 3; i++) begin
              $display("  edge %0d a %h/%h b %h/%h start %h/%h", i, record.edge_a[i], expected.edge_a[i],
                       record.edge_b[i], expected.edge_b[i], record.edge_start[i], expected.edge_start[i]);
            end
            $display("  z %h/%h tag %h/%h", record.z_start, expected.z_start, record.tag, expected.tag);
          end
        end
      end
    end
  end

  // Send one triangle and keep it for the check
  task automatic send(input triangle_t t, input int gap);
    sent_t item;
    @(negedge clk);
    beat_valid = 1;
    beat_data = pack(t);
    item.triangle = t;
    item.sent_cycle = cycle;
    sent.push_back(item);
    if (edge_function(t, 0, t.x[2], t.y[2]) < 0) negatives++;
    @(negedge clk);
    beat_valid = 0;
    beat_data = 'x;
    repeat (gap) @(negedge clk);
  endtask

  function automatic longint random_range(input longint low, input longint high);
    return low + longint'({$urandom(), $urandom()} % (high - low + 1));
  endfunction

  // Make a triangle from three vertices
  function automatic triangle_t make(input longint x0, input longint y0, input longint x1, input longint y1,
                                     input longint x2, input longint y2);
    triangle_t t;
    t.x[0] = x0;
    t.y[0] = y0;
    t.x[1] = x1;
    t.y[1] = y1;
    t.x[2] = x2;
    t.y[2] = y2;
    t.z0 = longint'($signed($urandom()));
    t.zx = longint'($signed($urandom()));
    t.zy = longint'($signed($urandom()));
    t.tag = $urandom_range(0, 65535);
    return t;
  endfunction

  // Swap two vertices to reverse the winding
  function automatic triangle_t reverse(input triangle_t t);
    triangle_t r = t;
    r.x[1] = t.x[2];
    r.y[1] = t.y[2];
    r.x[2] = t.x[1];
    r.y[2] = t.y[1];
    return r;
  endfunction

  localparam longint GUARD_LOW = -512 * 256;
  localparam longint GUARD_HIGH = 1023 * 256;

  triangle_t t;

  initial begin
    test_enable = 0;
    beat_valid = 0;
    beat_data = 'x;
    reset = 1;
    repeat (4) @(negedge clk);
    if (record_valid !== 0 || busy !== 0) begin
      errors++;
      $display("setup: outputs not low in reset");
    end
    reset = 0;

    // Corner cases
    $display("setup: corner cases");
    t = make(100 * 256, 10 * 256, 300 * 256, 200 * 256, 20 * 256, 300 * 256);
    send(t, 0);
    send(reverse(t), 0);
    t = make(104 * 256, 0, 0, 208 * 256, 208 * 256, 208 * 256);
    send(t, 0);
    send(reverse(t), 0);

    // Zero area: collinear and coincident vertices
    send(make(0, 0, 256 * 10, 256 * 10, 256 * 20, 256 * 20), 0);
    send(make(5000, 7000, 5000, 7000, 5000, 7000), 0);
    send(make(5000, 7000, 5000, 9000, 5000, 100000), 0);

    // Vertices on tile and group corners
    send(make(2048, 2048, 4096, 2048, 2048, 4096), 0);
    send(make(2048, 2048, 2048, 4096, 4096, 2048), 0);
    send(make(0, 0, 131072, 0, 0, 131072), 0);
    send(make(131072, 131072, 0, 131072, 131072, 0), 0);
    send(make(4096 * 31, 4096 * 31, 4096 * 32, 4096 * 31, 4096 * 31, 4096 * 32), 0);

    // Flat top and flat bottom edges, ties for the top vertex
    send(make(1000, 3000, 9000, 3000, 5000, 20000), 0);
    send(make(9000, 3000, 1000, 3000, 5000, 20000), 0);
    send(make(5000, 3000, 1000, 20000, 9000, 20000), 0);

    // Outside the window within the guard band
    send(make(GUARD_LOW, GUARD_LOW, GUARD_HIGH, GUARD_LOW, GUARD_LOW, GUARD_HIGH), 0);
    send(make(GUARD_HIGH, GUARD_HIGH, GUARD_LOW, GUARD_HIGH, GUARD_HIGH, GUARD_LOW), 0);
    send(make(GUARD_LOW, GUARD_LOW, GUARD_HIGH, GUARD_HIGH, GUARD_LOW, GUARD_HIGH), 0);
    send(make(-2000, -2000, -1000, -5000, -7000, -100), 0);
    send(make(600 * 256, 10, 700 * 256, 3000, 650 * 256, 9000), 0);
    send(make(-100 * 256, 100 * 256, 600 * 256, 50 * 256, 200 * 256, 700 * 256), 0);

    // Triangles that touch the window edge or a pixel boundary only
    send(make(512 * 256, 0, 600 * 256, 0, 560 * 256, 100 * 256), 0);
    send(make(0, 0, -100 * 256, 10 * 256, -50 * 256, 30 * 256), 0);
    send(make(256, 256, 512, 256, 256, 512), 0);
    send(make(255, 255, 257, 255, 255, 257), 0);

    // Random triangles across the guard band
    $display("setup: random triangles over the guard band");
    for (int i = 0; i < 3000; i++) begin
      t = make(random_range(GUARD_LOW, GUARD_HIGH), random_range(GUARD_LOW, GUARD_HIGH),
               random_range(GUARD_LOW, GUARD_HIGH), random_range(GUARD_LOW, GUARD_HIGH),
               random_range(GUARD_LOW, GUARD_HIGH), random_range(GUARD_LOW, GUARD_HIGH));
      send(t, $urandom_range(0, 2));
    end

    // Small random triangles in and near the window
    $display("setup: small random triangles");
    for (int i = 0; i < 3000; i++) begin
      automatic longint cx = random_range(-20 * 256, 530 * 256);
      automatic longint cy = random_range(-20 * 256, 530 * 256);
      automatic int     size = (i % 3 == 0) ? 64 : (i % 3 == 1) ? 4096 : 40000;
      t = make(cx + random_range(-size, size), cy + random_range(-size, size),
               cx + random_range(-size, size), cy + random_range(-size, size),
               cx + random_range(-size, size), cy + random_range(-size, size));
      send(t, 0);
    end

    // Snapped triangles on the tile grid
    $display("setup: triangles on the tile grid");
    for (int i = 0; i < 1000; i++) begin
      t = make(2048 * random_range(-2, 66), 2048 * random_range(-2, 66),
               2048 * random_range(-2, 66), 2048 * random_range(-2, 66),
               2048 * random_range(-2, 66), 2048 * random_range(-2, 66));
      send(t, 0);
    end

    // Check busy over one triangle
    @(negedge clk);
    repeat (6) @(negedge clk);
    if (busy !== 0) begin
      errors++;
      $display("setup: busy while idle");
    end
    send(make(0, 0, 4096, 0, 0, 4096), 0);
    if (busy !== 1) begin
      errors++;
      $display("setup: not busy with a beat");
    end
    repeat (6) @(negedge clk);

    $display("setup: %0d records checked, %0d empty, %0d with negative area", checked, empties, negatives);
    if (sent.size() != 0) begin
      errors++;
      $display("setup: %0d beats gave no record", sent.size());
    end
    if (checked < 7000) errors++;
    if (errors == 0) begin
      $display("UNIT PASS setup");
    end else begin
      $display("UNIT FAIL setup: %0d errors", errors);
    end
    $finish;
  end

endmodule
