package pbd_model_pkg;

  localparam int PLANES = 8;
  localparam int VERTICES = 32;
  localparam int MAX_LENGTH = 32;
  localparam int MAX_LINES = 33;
  localparam int HEADER_BITS = 128;
  localparam int LINE_BITS = 256;

  typedef logic [255:0] line_t;
  typedef logic [255:0] vertex_t;
  typedef logic [26:0] address_t;

  // random numbers
  // The bench keeps its own generator so that every simulator and every start state draws the same traffic.
  class pbd_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next32();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(next32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = next32();
      return value;
    endfunction
  endclass

  // header fields
  function automatic int length_field(logic [127:0] header, int plane);
    return int'(header[8 + 6*plane +: 6]);
  endfunction

  function automatic int clamped_length(logic [127:0] header, int plane);
    int length;
    length = length_field(header, plane);
    return (length > MAX_LENGTH) ? MAX_LENGTH : length;
  endfunction

  function automatic bit plane_active(logic [127:0] header, int plane);
    return header[plane] && (clamped_length(header, plane) != 0);
  endfunction

  function automatic bit header_error(logic [127:0] header);
    for (int p = 0; p < PLANES; p++)
      if (header[p] && length_field(header, p) > MAX_LENGTH)
        return 1;
    return 0;
  endfunction

  function automatic int extent_bits(logic [127:0] header);
    int bits;
    bits = HEADER_BITS;
    for (int p = 0; p < PLANES; p++)
      if (plane_active(header, p))
        bits += VERTICES * clamped_length(header, p);
    return bits;
  endfunction

  function automatic int block_lines(logic [127:0] header);
    return (extent_bits(header) + LINE_BITS - 1) / LINE_BITS;
  endfunction

  typedef logic [MAX_LINES*LINE_BITS-1:0] image_t;

  // the reference decode, kept in a class so that its code is not copied into every caller
  class pbd_codec;

    // fp32 normalization
    static function logic [31:0] fp32(logic [31:0] value, logic [7:0] exponent);
      logic sign;
      logic [32:0] magnitude;
      logic [32:0] significand;
      logic [32:0] remainder;
      logic [32:0] half;
      int top;
      int shift;
      int biased;

      if (value == 0)
        return 32'h0000_0000;
      sign = value[31];
      magnitude = sign ? (33'd0 - {1'b1, value}) : {1'b0, value};
      top = 0;
      for (int i = 0; i < 33; i++)
        if (magnitude[i])
          top = i;

      if (top <= 23) begin
        significand = magnitude << (23 - top);
      end else begin
        shift = top - 23;
        significand = magnitude >> shift;
        remainder = magnitude & ((33'd1 << shift) - 33'd1);
        half = 33'd1 << (shift - 1);
        if (remainder > half || (remainder == half && significand[0]))
          significand = significand + 33'd1;
        if (significand[24]) begin
          significand = significand >> 1;
          top = top + 1;
        end
      end

      biased = top + int'(exponent);
      if (biased >= 255)
        return {sign, 8'hFF, 23'd0};
      if (biased <= 0)
        return {sign, 31'd0};
      return {sign, biased[7:0], significand[22:0]};
    endfunction

    // one residual, sign-extended, from the stream position counted after the header
    static function logic [31:0] take_residual(image_t image, int position, int length);
      logic [31:0] raw;
      raw = 0;
      for (int b = 0; b < length; b++)
        raw[b] = image[HEADER_BITS + position + b];
      if (length < 32 && raw[length - 1])
        raw = raw | ~((32'd1 << length) - 32'd1);
      return raw;
    endfunction

    // decode: header, unpack, predict, normalize
    // Loops run over the 256 (plane, vertex) pairs flat, so that the simulator does not unroll them.
    static function void decode_block(input line_t lines[$], output vertex_t vertices [VERTICES]);
      logic [127:0] header;
      logic [31:0] residual [PLANES][VERTICES];
      logic [31:0] value [PLANES];
      int position;
      int group;
      int plane;
      int vertex;
      image_t image;

      image = '0;
      foreach (lines[i])
        image[LINE_BITS*i +: LINE_BITS] = lines[i];
      header = lines[0][127:0];
      position = 0;
      for (int n = 0; n < PLANES * VERTICES; n++) begin
        group = n / (PLANES * 8);
        plane = (n / 8) % PLANES;
        vertex = 8 * group + n % 8;
        residual[plane][vertex] = 0;
        if (plane_active(header, plane)) begin
          residual[plane][vertex] = take_residual(image, position, clamped_length(header, plane));
          position += clamped_length(header, plane);
        end
      end

      for (int n = 0; n < PLANES * VERTICES; n++) begin
        vertex = n / PLANES;
        plane = n % PLANES;
        if (vertex == 0)
          value[plane] = 0;
        if (plane == 0)
          vertices[vertex] = '0;
        if (plane_active(header, plane)) begin
          value[plane] = value[plane] + residual[plane][vertex];
          vertices[vertex][32*plane +: 32] = fp32(value[plane], header[56 + 8*plane +: 8]);
        end
      end
    endfunction
  endclass

  // block description and encoder
  typedef enum int {
    SHAPE_RANDOM,
    SHAPE_WORKLOAD,
    SHAPE_FULL,
    SHAPE_ONE_PLANE,
    SHAPE_NO_PLANES,
    SHAPE_ZERO_LENGTHS,
    SHAPE_ERROR,
    SHAPE_CORNER,
    SHAPE_SMALL
  } shape_t;

  class pbd_block;
    logic [7:0] mask;
    logic [5:0] length [PLANES];
    logic [7:0] exponent [PLANES];
    logic [7:0] reserved;
    logic [31:0] residual [PLANES][VERTICES];
    logic [31:0] value [PLANES][VERTICES];
    line_t lines[$];

    function new();
      mask = 0;
      reserved = 0;
      for (int p = 0; p < PLANES; p++) begin
        length[p] = 0;
        exponent[p] = 0;
      end
      for (int n = 0; n < PLANES * VERTICES; n++) begin
        residual[n / VERTICES][n % VERTICES] = 0;
        value[n / VERTICES][n % VERTICES] = 0;
      end
    endfunction

    function int used_length(int plane);
      if (!mask[plane])
        return 0;
      return (length[plane] > MAX_LENGTH) ? MAX_LENGTH : int'(length[plane]);
    endfunction

    function logic [127:0] header();
      logic [127:0] bits;
      bits = '0;
      bits[7:0] = mask;
      for (int p = 0; p < PLANES; p++) begin
        bits[8 + 6*p +: 6] = length[p];
        bits[56 + 8*p +: 8] = exponent[p];
      end
      bits[127:120] = reserved;
      return bits;
    endfunction

    // residual drawn at random, with the extremes of its width often
    function logic [31:0] draw_residual(pbd_random rng, int bits);
      logic [31:0] raw;
      int pick;
      pick = rng.range(0, 9);
      case (pick)
        0: raw = 32'h7FFF_FFFF >> (32 - bits);
        1: raw = ~(32'h7FFF_FFFF >> (32 - bits));
        2: raw = 0;
        3: raw = 32'hFFFF_FFFF;
        default: raw = rng.next32();
      endcase
      if (bits < 32) begin
        raw = raw & ((32'd1 << bits) - 32'd1);
        if (raw[bits-1])
          raw = raw | ~((32'd1 << bits) - 32'd1);
      end
      return raw;
    endfunction

    // values before residuals: set wanted integers on a full-width plane
    function void set_values(int plane, logic [31:0] wanted [VERTICES]);
      logic [31:0] previous;
      previous = 0;
      for (int v = 0; v < VERTICES; v++) begin
        residual[plane][v] = wanted[v] - previous;
        previous = wanted[v];
      end
    endfunction

    function void fill(pbd_random rng, shape_t shape);
      int total;
      int plane;
      logic [31:0] wanted [VERTICES];
      logic [31:0] corner [16];
      logic [31:0] running;

      mask = rng.next32()[7:0];
      reserved = rng.next32()[7:0];
      for (int p = 0; p < PLANES; p++) begin
        length[p] = 6'(rng.range(0, 32));
        exponent[p] = rng.next32()[7:0];
        if (rng.chance(25))
          exponent[p] = 8'(rng.range(100, 150));
      end

      case (shape)
        SHAPE_WORKLOAD: begin
          mask = 8'hFF;
          total = rng.range(244, 252);
          for (int p = 0; p < PLANES; p++)
            length[p] = 32;
          for (int sum = PLANES * MAX_LENGTH; sum > total; ) begin
            plane = rng.range(0, 7);
            if (length[plane] > 28) begin
              length[plane] = length[plane] - 1;
              sum = sum - 1;
            end
          end
        end
        SHAPE_FULL: begin
          mask = 8'hFF;
          for (int p = 0; p < PLANES; p++)
            length[p] = 6'(rng.chance(30) ? rng.range(32, 63) : 32);
          if (rng.chance(50))
            for (int p = 0; p < PLANES; p++)
              length[p] = 32;
        end
        SHAPE_ONE_PLANE: begin
          plane = rng.range(0, 7);
          mask = 8'd1 << plane;
          length[plane] = 6'(rng.range(1, 32));
          for (int p = 0; p < PLANES; p++)
            if (p != plane && rng.chance(30))
              length[p] = 6'(rng.range(33, 63));
        end
        SHAPE_NO_PLANES: begin
          mask = 0;
          for (int p = 0; p < PLANES; p++)
            if (rng.chance(30))
              length[p] = 6'(rng.range(33, 63));
        end
        SHAPE_ZERO_LENGTHS: begin
          for (int p = 0; p < PLANES; p++)
            if (mask[p])
              length[p] = 0;
        end
        SHAPE_ERROR: begin
          if (mask == 0)
            mask = 8'h01;
          for (int p = 0; p < PLANES; p++)
            if (mask[p] && rng.chance(40))
              length[p] = 6'(rng.range(33, 63));
          plane = rng.range(0, 7);
          mask[plane] = 1;
          length[plane] = 6'(rng.range(33, 63));
        end
        SHAPE_SMALL: begin
          mask = 8'd3 << rng.range(0, 6);
          for (int p = 0; p < PLANES; p++)
            length[p] = 6'(rng.range(1, 8));
        end
        SHAPE_CORNER: begin
          corner[0] = 32'h0000_0000;
          corner[1] = 32'hFFFF_FFFF;
          corner[2] = 32'h8000_0000;
          corner[3] = 32'h7FFF_FFFF;
          corner[4] = 32'h0000_0001;
          corner[5] = 32'h00FF_FFFF;
          corner[6] = 32'h0100_0000;
          corner[7] = 32'h0100_0001;
          corner[8] = 32'h0100_0003;
          corner[9] = 32'h0200_0002;
          corner[10] = 32'h0200_0006;
          corner[11] = 32'hFEFF_FFFF;
          corner[12] = 32'hFFFF_FFFE;
          corner[13] = 32'h7FFF_FFC0;
          corner[14] = 32'h7FFF_FF80;
          corner[15] = 32'h8000_0001;
          mask = 8'hFF;
          for (int p = 0; p < PLANES; p++) begin
            length[p] = 32;
            case (p)
              0: exponent[p] = 0;
              1: exponent[p] = 1;
              2: exponent[p] = 127;
              3: exponent[p] = 254;
              4: exponent[p] = 255;
              5: exponent[p] = 8'(rng.range(220, 230));
              6: exponent[p] = 8'(rng.range(0, 3));
              default: exponent[p] = rng.next32()[7:0];
            endcase
          end
        end
        default: begin
        end
      endcase

      for (int n = 0; n < PLANES * VERTICES; n++)
        residual[n / VERTICES][n % VERTICES] = (used_length(n / VERTICES) == 0) ? 32'd0 : draw_residual(rng, used_length(n / VERTICES));

      if (shape == SHAPE_CORNER)
        for (int p = 0; p < PLANES; p++) begin
          for (int v = 0; v < VERTICES; v++)
            wanted[v] = corner[(v + p) % 16];
          set_values(p, wanted);
        end

      for (int n = 0; n < PLANES * VERTICES; n++) begin
        if (n % VERTICES == 0)
          running = 0;
        if (used_length(n / VERTICES) != 0)
          running = running + residual[n / VERTICES][n % VERTICES];
        value[n / VERTICES][n % VERTICES] = running;
      end
      encode(rng);
    endfunction

    // pack header and residuals into lines over random padding
    function void encode(pbd_random rng);
      image_t image;
      int position;
      int bits;
      int count;
      int group;
      int plane;
      int vertex;

      for (int w = 0; w < MAX_LINES*8; w++)
        image[32*w +: 32] = rng.next32();
      image[127:0] = header();
      position = HEADER_BITS;
      for (int n = 0; n < PLANES * VERTICES; n++) begin
        group = n / (PLANES * 8);
        plane = (n / 8) % PLANES;
        vertex = 8 * group + n % 8;
        bits = used_length(plane);
        for (int b = 0; b < bits; b++)
          image[position + b] = residual[plane][vertex][b];
        position += bits;
      end

      count = (position + LINE_BITS - 1) / LINE_BITS;
      lines.delete();
      for (int i = 0; i < count; i++)
        lines.push_back(image[LINE_BITS*i +: LINE_BITS]);
    endfunction

    function bit has_error();
      for (int p = 0; p < PLANES; p++)
        if (mask[p] && length[p] > MAX_LENGTH)
          return 1;
      return 0;
    endfunction

    // vertex as the encoder expects it, built from its own integers
    function vertex_t expected_vertex(int v);
      vertex_t bits;
      bits = '0;
      for (int p = 0; p < PLANES; p++)
        if (used_length(p) != 0)
          bits[32*p +: 32] = pbd_codec::fp32(value[p][v], exponent[p]);
      return bits;
    endfunction
  endclass

endpackage
