package rast_model_pkg;

  // CONFIGURATION

  typedef struct {
    longint scale_x;      // unsigned 16.8 pixels
    longint scale_y;
    longint offset_x;     // signed 16.8 pixels
    longint offset_y;
    longint scissor_xmin; // signed pixels, inclusive
    longint scissor_xmax;
    longint scissor_ymin;
    longint scissor_ymax;
    longint guard_x;      // unsigned 8.8
    longint guard_y;
    int     cull;
  } rast_config_t;

  // FORMATS

  typedef struct {
    bit     sign;
    int     exponent;
    longint mantissa;
  } fp32_t;

  localparam int PLANE_NEAR   = 0;
  localparam int PLANE_LEFT   = 1;
  localparam int PLANE_RIGHT  = 2;
  localparam int PLANE_BOTTOM = 3;
  localparam int PLANE_TOP    = 4;

  typedef struct {
    longint x;
    longint y;
    longint w;
  } vertex_t;

  typedef struct {
    vertex_t  v[3];
    bit [4:0] mask;
    bit       near_inside[3];  // FP32 test, read only while bit 0 of mask is clear
    longint   near_units;      // N of the primitive
  } triangle_t;

  typedef enum int {
    CLASS_DISCARD,
    CLASS_SPLIT,
    CLASS_PASS
  } class_t;

  typedef struct {
    longint x;
    longint y;
  } screen_vertex_t;

  typedef struct {
    longint a[3];
    longint b[3];
    longint e0[3];
    longint px_min;
    longint px_max;
    longint py_min;
    longint py_max;
  } setup_t;

  // RESULT OF ONE PRIMITIVE

  class rast_result;
    bit          nonfinite;      // NaN or infinity, discarded
    int          clip_discards;  // triangles discarded by classify
    int          splits;
    int          projected;      // triangles that reached projection
    int          zero_area;
    int          culled;         // by CULL.mode
    int          empty_box;
    int          setups;         // setup records written
    int          drawn;          // triangles with at least one tile
    int          shared_exponent;
    bit [111:0]  tiles[$];

    function bit order_free();
      return drawn > 1;
    endfunction

    function string summary();
      return $sformatf("E=%0d nonfinite=%0d discards=%0d splits=%0d projected=%0d zero_area=%0d culled=%0d empty_box=%0d setups=%0d drawn=%0d tiles=%0d",
                       shared_exponent, nonfinite, clip_discards, splits, projected, zero_area, culled,
                       empty_box, setups, drawn, tiles.size());
    endfunction
  endclass

  class rast_model;

    // CONFIGURATION

    static function automatic longint sign_extend(longint value, int bits);
      longint masked;
      masked = value & ((64'sd1 <<< bits) - 1);
      if (masked[bits-1])
        masked = masked - (64'sd1 <<< bits);
      return masked;
    endfunction

    static function automatic rast_config_t config_from_registers(bit [31:0] vp_scale_x, bit [31:0] vp_scale_y,
                                                                  bit [31:0] vp_offset_x, bit [31:0] vp_offset_y,
                                                                  bit [31:0] scissor_x, bit [31:0] scissor_y,
                                                                  bit [31:0] guard, bit [31:0] cull);
      rast_config_t cfg;
      cfg.scale_x = longint'(vp_scale_x[23:0]);
      cfg.scale_y = longint'(vp_scale_y[23:0]);
      cfg.offset_x = sign_extend(longint'(vp_offset_x[23:0]), 24);
      cfg.offset_y = sign_extend(longint'(vp_offset_y[23:0]), 24);
      cfg.scissor_xmin = sign_extend(longint'(scissor_x[15:0]), 16);
      cfg.scissor_xmax = sign_extend(longint'(scissor_x[31:16]), 16);
      cfg.scissor_ymin = sign_extend(longint'(scissor_y[15:0]), 16);
      cfg.scissor_ymax = sign_extend(longint'(scissor_y[31:16]), 16);
      cfg.guard_x = longint'(guard[15:0]);
      cfg.guard_y = longint'(guard[31:16]);
      cfg.cull = int'(cull[1:0]);
      return cfg;
    endfunction

    static function automatic rast_config_t reset_config();
      return config_from_registers(32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000,
                                   32'h01FF_0000, 32'h01FF_0000, 32'h0100_0100, 32'h0);
    endfunction

    static function automatic string config_string(rast_config_t cfg);
      return $sformatf("scale %0d,%0d offset %0d,%0d scissor x %0d..%0d y %0d..%0d guard %0d,%0d cull %0d",
                       cfg.scale_x, cfg.scale_y, cfg.offset_x, cfg.offset_y,
                       cfg.scissor_xmin, cfg.scissor_xmax, cfg.scissor_ymin, cfg.scissor_ymax,
                       cfg.guard_x, cfg.guard_y, cfg.cull);
    endfunction

    // INTEGER HELPERS

    static function automatic longint clamp(longint value, longint low, longint high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    static function automatic longint max2(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    static function automatic longint min2(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    static function automatic longint saturate32(longint value);
      return clamp(value, -(64'sd1 <<< 31), (64'sd1 <<< 31) - 1);
    endfunction

    // Division by 2^24, rounded to nearest with ties to even
    static function automatic longint rne24(longint value);
      longint quotient;
      longint remainder;
      quotient = value >>> 24;
      remainder = value & 64'sh00FF_FFFF;
      if (remainder > (64'sd1 <<< 23))
        return quotient + 1;
      if (remainder == (64'sd1 <<< 23))
        return quotient + (quotient & 1);
      return quotient;
    endfunction

    // RECIPROCAL

    static function automatic longint recip_table(int index);
      longint j;
      j = longint'(index);
      return ((64'sd1 <<< 33) + 128 + j) / (256 + 2 * j);
    endfunction

    static function automatic void recip(input longint u, output longint r, output int k);
      longint value;
      longint fraction;
      longint index;
      longint weight;
      longint t_low;
      longint t_high;
      value = (u < 1) ? 64'sd1 : u;
      k = 0;
      for (int bit_index = 0; bit_index < 50; bit_index++)
        if (value[bit_index])
          k = bit_index;
      fraction = (value <<< (49 - k)) & ((64'sd1 <<< 49) - 1);
      index = fraction >>> 42;
      weight = (fraction >>> 26) & 64'shFFFF;
      t_low = recip_table(int'(index));
      t_high = recip_table(int'(index) + 1);
      r = t_low - (((t_low - t_high) * weight) >>> 16);
    endfunction

    // FP32 INPUT

    static function automatic fp32_t fp32_decode(bit [31:0] value);
      fp32_t d;
      d.sign = value[31];
      d.exponent = int'(value[30:23]);
      d.mantissa = (d.exponent == 0) ? 64'sd0 : ((64'sd1 <<< 23) + longint'(value[22:0]));
      return d;
    endfunction

    static function automatic longint align_value(fp32_t d, int shared_exponent);
      longint magnitude;
      if (d.exponent == 0 || shared_exponent - d.exponent > 30)
        return 0;
      magnitude = (d.mantissa <<< 6) >>> (shared_exponent - d.exponent);
      return d.sign ? -magnitude : magnitude;
    endfunction

    // CLASSIFY AND SPLIT

    static function automatic longint plane_distance(vertex_t v, int plane, longint near_units, rast_config_t cfg);
      case (plane)
        PLANE_NEAR:   return (v.w - near_units) * 256;
        PLANE_LEFT:   return cfg.guard_x * v.w + v.x * 256;
        PLANE_RIGHT:  return cfg.guard_x * v.w - v.x * 256;
        PLANE_BOTTOM: return cfg.guard_y * v.w + v.y * 256;
        default:      return cfg.guard_y * v.w - v.y * 256;
      endcase
    endfunction

    static function automatic bit vertex_inside(triangle_t triangle, int index, int plane, rast_config_t cfg);
      if (plane == PLANE_NEAR)
        return triangle.near_inside[index];
      return plane_distance(triangle.v[index], plane, triangle.near_units, cfg) >= 0;
    endfunction

    // Returns the class, the updated mask and the plane to split against
    static function automatic class_t classify(input triangle_t triangle, input rast_config_t cfg,
                                               output bit [4:0] mask, output int split_plane);
      int outside_count[5];
      mask = triangle.mask;
      split_plane = -1;

      for (int plane = 0; plane < 5; plane++) begin
        outside_count[plane] = 0;
        if (!triangle.mask[plane])
          for (int index = 0; index < 3; index++)
            if (!vertex_inside(triangle, index, plane, cfg))
              outside_count[plane]++;
      end

      for (int plane = 0; plane < 5; plane++)
        if (!triangle.mask[plane] && outside_count[plane] == 3)
          return CLASS_DISCARD;

      for (int plane = 0; plane < 5; plane++)
        if (!triangle.mask[plane] && outside_count[plane] == 0)
          mask[plane] = 1'b1;

      for (int plane = 0; plane < 5; plane++)
        if (!mask[plane]) begin
          split_plane = plane;
          return CLASS_SPLIT;
        end

      return CLASS_PASS;
    endfunction

    // New vertex on the edge from inside vertex a to outside vertex b
    static function automatic vertex_t edge_point(vertex_t a, vertex_t b, int plane, longint near_units, rast_config_t cfg);
      longint distance_a;
      longint distance_b;
      longint denominator;
      longint r;
      int     k;
      longint s;
      longint t;
      vertex_t q;

      distance_a = plane_distance(a, plane, near_units, cfg);
      distance_b = plane_distance(b, plane, near_units, cfg);
      denominator = max2(distance_a - distance_b, 1);
      recip(denominator, r, k);
      s = max2(longint'(k) - 24, 0);
      t = min2(((distance_a >>> s) * r) >>> (longint'(k) - s + 1), 64'sd1 <<< 24);

      q.x = a.x + ((t * (b.x - a.x)) >>> 24);
      q.y = a.y + ((t * (b.y - a.y)) >>> 24);
      q.w = a.w + ((t * (b.w - a.w)) >>> 24);

      case (plane)
        PLANE_NEAR:   q.w = max2(near_units, 1);
        PLANE_LEFT:   q.x = -((cfg.guard_x * q.w) >>> 8);
        PLANE_RIGHT:  q.x = (cfg.guard_x * q.w) >>> 8;
        PLANE_BOTTOM: q.y = -((cfg.guard_y * q.w) >>> 8);
        default:      q.y = (cfg.guard_y * q.w) >>> 8;
      endcase

      q.x = saturate32(q.x);
      q.y = saturate32(q.y);
      q.w = saturate32(q.w);
      return q;
    endfunction

    // PROJECTION AND SNAP

    static function automatic screen_vertex_t project_vertex(vertex_t v, rast_config_t cfg);
      longint u;
      longint r;
      int     k;
      longint n_x;
      longint n_y;
      screen_vertex_t p;
      u = max2(v.w, 1);
      recip(u, r, k);
      n_x = clamp((v.x * r) >>> (k + 1), -(64'sd1 <<< 33), (64'sd1 <<< 33) - 1);
      n_y = clamp((v.y * r) >>> (k + 1), -(64'sd1 <<< 33), (64'sd1 <<< 33) - 1);
      p.x = clamp(rne24(n_x * cfg.scale_x) + cfg.offset_x, -(64'sd1 <<< 22), 64'sd1 <<< 22);
      p.y = clamp(rne24(n_y * cfg.scale_y) + cfg.offset_y, -(64'sd1 <<< 22), 64'sd1 <<< 22);
      return p;
    endfunction

    // SETUP RECORD

    static function automatic longint ceil_pixel(longint position);
      return -((128 - position) >>> 8);
    endfunction

    static function automatic longint floor_pixel(longint position);
      return (position - 128) >>> 8;
    endfunction

    // Returns 0 when the triangle is culled
    static function automatic bit edge_setup(input screen_vertex_t screen[3], input rast_config_t cfg,
                                             input rast_result result, output setup_t setup);
      longint area;
      screen_vertex_t p[3];
      longint tile_x0;
      longint tile_y0;
      longint x0;
      longint y0;

      setup = '{default: 0};
      area = (screen[1].x - screen[0].x) * (screen[2].y - screen[0].y)
           - (screen[2].x - screen[0].x) * (screen[1].y - screen[0].y);
      if (area == 0) begin
        result.zero_area++;
        return 0;
      end
      if ((area < 0 && cfg.cull[0]) || (area > 0 && cfg.cull[1])) begin
        result.culled++;
        return 0;
      end

      p[0] = screen[0];
      p[1] = (area > 0) ? screen[1] : screen[2];
      p[2] = (area > 0) ? screen[2] : screen[1];

      setup.px_min = max2(ceil_pixel(min2(p[0].x, min2(p[1].x, p[2].x))), cfg.scissor_xmin);
      setup.px_max = min2(floor_pixel(max2(p[0].x, max2(p[1].x, p[2].x))), cfg.scissor_xmax);
      setup.py_min = max2(ceil_pixel(min2(p[0].y, min2(p[1].y, p[2].y))), cfg.scissor_ymin);
      setup.py_max = min2(floor_pixel(max2(p[0].y, max2(p[1].y, p[2].y))), cfg.scissor_ymax);
      if (setup.px_min > setup.px_max || setup.py_min > setup.py_max) begin
        result.empty_box++;
        return 0;
      end

      tile_x0 = setup.px_min >>> 3;
      tile_y0 = setup.py_min >>> 3;
      x0 = 2048 * tile_x0 + 128;
      y0 = 2048 * tile_y0 + 128;
      for (int k = 0; k < 3; k++) begin
        int next = (k + 1) % 3;
        setup.a[k] = p[k].y - p[next].y;
        setup.b[k] = p[next].x - p[k].x;
        setup.e0[k] = setup.a[k] * (x0 - p[k].x) + setup.b[k] * (y0 - p[k].y);
      end
      result.setups++;
      return 1;
    endfunction

    // TILE WALK AND COVERAGE

    static function automatic bit sample_inside(longint value, longint a, longint b);
      if (value > 0)
        return 1;
      return value == 0 && (a > 0 || (a == 0 && b > 0));
    endfunction

    static function automatic void walk_tiles(setup_t setup, bit [23:0] tag, rast_result result);
      longint tile_x0;
      longint tile_y0;
      longint tile_x1;
      longint tile_y1;
      longint edge_tile[3];
      bit [63:0] mask;
      int tiles_before;

      tiles_before = result.tiles.size();
      tile_x0 = setup.px_min >>> 3;
      tile_y0 = setup.py_min >>> 3;
      tile_x1 = setup.px_max >>> 3;
      tile_y1 = setup.py_max >>> 3;

      for (longint ty = tile_y0; ty <= tile_y1; ty++)
        for (longint tx = tile_x0; tx <= tile_x1; tx++) begin
          for (int k = 0; k < 3; k++)
            edge_tile[k] = clamp(setup.e0[k] + 2048 * setup.a[k] * (tx - tile_x0) + 2048 * setup.b[k] * (ty - tile_y0),
                                 -(64'sd1 <<< 36), (64'sd1 <<< 36) - 1);
          mask = '0;
          for (int j = 0; j < 8; j++)
            for (int i = 0; i < 8; i++) begin
              longint pixel_x = 8 * tx + i;
              longint pixel_y = 8 * ty + j;
              bit covered;
              covered = pixel_x >= setup.px_min && pixel_x <= setup.px_max
                     && pixel_y >= setup.py_min && pixel_y <= setup.py_max;
              for (int k = 0; k < 3; k++) begin
                longint value = edge_tile[k] + 256 * i * setup.a[k] + 256 * j * setup.b[k];
                if (!sample_inside(value, setup.a[k], setup.b[k]))
                  covered = 0;
              end
              mask[8 * j + i] = covered;
            end
          if (mask != '0)
            result.tiles.push_back({tag, ty[11:0], tx[11:0], mask});
        end

      if (result.tiles.size() > tiles_before)
        result.drawn++;
    endfunction

    static function automatic void draw_triangle(triangle_t triangle, bit [23:0] tag, rast_config_t cfg, rast_result result);
      screen_vertex_t screen[3];
      setup_t setup;
      result.projected++;
      for (int index = 0; index < 3; index++)
        screen[index] = project_vertex(triangle.v[index], cfg);
      if (edge_setup(screen, cfg, result, setup))
        walk_tiles(setup, tag, result);
    endfunction

    // ONE PRIMITIVE

    static function automatic rast_result rasterize(bit [319:0] prim_bits, rast_config_t cfg);
      rast_result result;
      fp32_t decoded[9];
      int shared_exponent;
      bit [23:0] tag;
      triangle_t triangles[$];
      triangle_t first;

      result = new;
      tag = prim_bits[311:288];

      // decode and align
      shared_exponent = 0;
      for (int index = 0; index < 9; index++) begin
        decoded[index] = fp32_decode(prim_bits[32 * index +: 32]);
        if (decoded[index].exponent == 255)
          result.nonfinite = 1;
        else if (decoded[index].exponent > shared_exponent)
          shared_exponent = decoded[index].exponent;
      end
      result.shared_exponent = shared_exponent;
      if (result.nonfinite)
        return result;

      for (int index = 0; index < 3; index++) begin
        first.v[index].x = align_value(decoded[3 * index], shared_exponent);
        first.v[index].y = align_value(decoded[3 * index + 1], shared_exponent);
        first.v[index].w = align_value(decoded[3 * index + 2], shared_exponent);
        first.near_inside[index] = !decoded[3 * index + 2].sign && decoded[3 * index + 2].exponent >= 117;
      end
      first.mask = '0;
      if (shared_exponent >= 117 && shared_exponent <= 146)
        first.near_units = 64'sd1 <<< (146 - shared_exponent);
      else
        first.near_units = 0;

      // reinsertion loop, last in first out
      triangles.push_back(first);
      while (triangles.size() > 0) begin
        triangle_t triangle;
        bit [4:0] mask;
        int plane;
        class_t decision;

        triangle = triangles.pop_back();
        decision = classify(triangle, cfg, mask, plane);
        if (decision == CLASS_DISCARD) begin
          result.clip_discards++;
        end else if (decision == CLASS_PASS) begin
          draw_triangle(triangle, tag, cfg, result);
        end else begin
          int outside[$];
          triangle_t child;
          vertex_t qa;
          vertex_t qb;
          int k;
          int i;
          int j;

          result.splits++;
          for (int index = 0; index < 3; index++)
            if (!vertex_inside(triangle, index, plane, cfg))
              outside.push_back(index);

          child = triangle;
          child.mask = mask | (5'b1 << plane);

          if (outside.size() == 1) begin
            k = outside[0];
            i = (k + 1) % 3;
            j = (k + 2) % 3;
            qa = edge_point(triangle.v[i], triangle.v[k], plane, triangle.near_units, cfg);
            qb = edge_point(triangle.v[j], triangle.v[k], plane, triangle.near_units, cfg);
            child.v[0] = qa;
            child.v[1] = triangle.v[j];
            child.v[2] = qb;
            triangles.push_back(child);
            child.v[0] = qa;
            child.v[1] = triangle.v[i];
            child.v[2] = triangle.v[j];
            triangles.push_back(child);
          end else begin
            for (int index = 0; index < 3; index++)
              if (vertex_inside(triangle, index, plane, cfg))
                k = index;
            i = (k + 1) % 3;
            j = (k + 2) % 3;
            qa = edge_point(triangle.v[k], triangle.v[i], plane, triangle.near_units, cfg);
            qb = edge_point(triangle.v[k], triangle.v[j], plane, triangle.near_units, cfg);
            child.v[0] = triangle.v[k];
            child.v[1] = qa;
            child.v[2] = qb;
            triangles.push_back(child);
          end
        end
      end
      return result;
    endfunction

    // SELF-CHECKS

    // Returns the number of failures and prints each one
    static function automatic int self_check();
      int failures;
      longint r;
      int k;
      real relative;
      longint probes[$];

      failures = 0;

      // table ends
      if (recip_table(0) != (64'sd1 <<< 25) || recip_table(128) != (64'sd1 <<< 24)) begin
        $display("model self-check: table ends %0d %0d", recip_table(0), recip_table(128));
        failures++;
      end

      // reciprocal against 1/u
      probes = '{1, 2, 3, 5, 7, 129, 255, 256, 257, 1000, 65535, 65536, 99991, 12345678,
                 (64'sd1 <<< 24) + 1, (64'sd1 <<< 30) - 1, (64'sd1 <<< 31) - 1,
                 (64'sd1 <<< 42) + 12345, (64'sd1 <<< 49) + 3, (64'sd1 <<< 50) - 1};
      for (int n = 0; n < 400; n++)
        probes.push_back(longint'({$urandom, $urandom}) & ((64'sd1 <<< (1 + n % 49)) - 1) | 64'sd1);
      foreach (probes[n]) begin
        recip(probes[n], r, k);
        relative = $itor(r) * $itor(probes[n]) / (2.0 ** (25 + k)) - 1.0;
        if (relative > 2.0e-5 || relative < -2.0e-5 || r <= (64'sd1 <<< 24) || r > (64'sd1 <<< 25)) begin
          $display("model self-check: recip(%0d) = %0d, k %0d, relative error %g", probes[n], r, k, relative);
          failures++;
        end
      end
      recip(0, r, k);
      if (r != (64'sd1 <<< 25) || k != 0) begin
        $display("model self-check: recip(0) = %0d, k %0d", r, k);
        failures++;
      end

      // round to nearest even
      if (rne24(64'sd1 <<< 23) != 0 || rne24(3 * (64'sd1 <<< 23)) != 2 || rne24(5 * (64'sd1 <<< 23)) != 2
          || rne24(-(64'sd1 <<< 23)) != 0 || rne24(-3 * (64'sd1 <<< 23)) != -2 || rne24((64'sd1 <<< 23) + 1) != 1
          || rne24(-(64'sd1 <<< 23) - 1) != -1 || rne24((64'sd1 <<< 23) - 1) != 0 || rne24(-7 * (64'sd1 <<< 24)) != -7) begin
        $display("model self-check: rne24 ties");
        failures++;
      end

      // pixel bounds of positions on and off pixel centres
      if (ceil_pixel(128) != 0 || ceil_pixel(129) != 1 || ceil_pixel(-128) != -1 || ceil_pixel(-129) != -1
          || floor_pixel(128) != 0 || floor_pixel(127) != -1 || floor_pixel(-128) != -1 || floor_pixel(-129) != -2) begin
        $display("model self-check: pixel bounds");
        failures++;
      end

      // alignment
      if (align_value(fp32_decode(32'h3F80_0000), 127) != (64'sd1 <<< 29)
          || align_value(fp32_decode(32'hBF80_0000), 128) != -(64'sd1 <<< 28)
          || align_value(fp32_decode(32'h0000_0001), 127) != 0
          || align_value(fp32_decode(32'h3F80_0000), 158) != 0
          || align_value(fp32_decode(32'h3F80_0000), 157) != 0
          || align_value(fp32_decode(32'h3F80_0000), 156) != 1) begin
        $display("model self-check: alignment");
        failures++;
      end

      return failures;
    endfunction

  endclass

endpackage
