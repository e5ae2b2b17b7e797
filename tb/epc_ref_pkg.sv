package epc_ref_pkg;

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

  // ring status codes
  localparam int STATUS_OK = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_BAD_ADDRESS = 2;
  localparam int STATUS_ABANDONED = -1;

  // register map
  localparam int ADDR_ID = 16'h0000;
  localparam int ADDR_STATUS = 16'h0001;
  localparam int ADDR_SCRATCH = 16'h0002;
  localparam int ADDR_CTRL = 16'h0100;
  localparam int ADDR_RX_ERR = 16'h0110;
  localparam int ADDR_DROP = 16'h0120;
  localparam int ADDR_AGED = 16'h0130;
  localparam int ADDR_OCCUPANCY = 16'h0140;
  localparam int ADDR_DESC = 16'h1000;
  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4550_4302;

  // FP32 and BF16

  function automatic bit fp32_is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit fp32_is_inf(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic [31:0] fp32_flush(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'd0};
    return x;
  endfunction

  // 32 guard bits and a sticky bit keep one rounding to nearest even exact
  function automatic logic [31:0] fp32_add(logic [31:0] a_in, logic [31:0] b_in);
    /*verilator no_inline_task*/
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] mant_larger;
    logic [63:0] mant_smaller;
    logic [63:0] sum;
    logic [63:0] rest;
    logic [63:0] half;
    logic [24:0] mant;
    logic sign;
    int distance;
    int msb;
    int exponent;
    int shift;

    a = fp32_flush(a_in);
    b = fp32_flush(b_in);
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_QNAN;
    if (fp32_is_inf(a) && fp32_is_inf(b))
      return (a[31] == b[31]) ? a : FP32_QNAN;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    mant_larger = {8'd0, 1'b1, larger[22:0], 32'd0};
    mant_smaller = {8'd0, 1'b1, smaller[22:0], 32'd0};
    if (distance >= 60)
      mant_smaller = 64'd1;
    else if (distance > 0)
      mant_smaller = (mant_smaller >> distance) | 64'((mant_smaller & ((64'd1 << distance) - 64'd1)) != 0);
    sign = larger[31];
    if (larger[31] == smaller[31])
      sum = mant_larger + mant_smaller;
    else
      sum = mant_larger - mant_smaller;
    if (sum == 0)
      return 32'd0;

    msb = 56;
    while (!sum[msb])
      msb--;
    exponent = int'(larger[30:23]) + msb - 55;
    if (msb > 23) begin
      shift = msb - 23;
      mant = 25'(sum >> shift);
      rest = sum & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && mant[0]))
        mant = mant + 25'd1;
      if (mant[24]) begin
        mant = mant >> 1;
        exponent++;
      end
    end else begin
      mant = 25'(sum << (23 - msb));
    end

    if (exponent >= 255)
      return {sign, 8'hFF, 23'd0};
    // only an exact difference can land below the normal range, so flushing needs no rounding
    if (exponent <= 0)
      return {sign, 31'd0};
    return {sign, exponent[7:0], mant[22:0]};
  endfunction

  function automatic logic [15:0] bf16_round(logic [31:0] x);
    logic [16:0] upper;
    if (fp32_is_nan(x))
      return BF16_QNAN;
    upper = {1'b0, x[31:16]};
    if (x[15:0] > 16'h8000 || (x[15:0] == 16'h8000 && x[16]))
      upper = upper + 17'd1;
    return upper[15:0];
  endfunction

  // flit header and egress tag

  function automatic logic [31:0] make_header(int table_id, int sample, int shard, int granule);
    return {1'b0, granule[2:0], shard[3:0], sample[15:0], table_id[7:0]};
  endfunction

  function automatic logic [31:0] make_tag(int table_id, int sample, int index, bit last, bit error);
    return {4'd0, error, last, index[1:0], table_id[7:0], sample[15:0]};
  endfunction

  // table set-up: the descriptor plus the granules each shard sends

  class table_config;
    bit valid = 1;
    bit concat = 0;
    int shards = 1;
    int expected = 1;
    int granules = 1;
    int map[16];
    int shard_granules[16];
    logic [127:0] raw;
    bit use_raw = 0;
    bit noise = 1;

    function new();
      foreach (map[s]) begin
        map[s] = 0;
        shard_granules[s] = 0;
      end
    endfunction

    function logic [127:0] descriptor();
      logic [127:0] d;
      if (use_raw)
        return raw;
      d = '0;
      d[0] = valid;
      d[1] = concat;
      d[6:2] = 5'(shards);
      d[15:8] = 8'(expected);
      d[19:16] = 4'(granules);
      for (int s = 0; s < 16; s++)
        d[64 + 3 * s +: 3] = 3'(map[s]);
      // reserved bits are ignored, so they carry noise
      if (noise) begin
        d[7] = 1'($urandom_range(0, 1));
        d[63:20] = {$urandom, 12'($urandom)};
        d[127:112] = 16'($urandom);
      end
      return d;
    endfunction

    // fields as the block decodes them, also for deliberately broken descriptors
    function void decode(logic [127:0] d);
      raw = d;
      use_raw = 1;
      valid = d[0];
      concat = d[1];
      shards = int'(d[6:2]);
      expected = int'(d[15:8]);
      granules = int'(d[19:16]);
      for (int s = 0; s < 16; s++)
        map[s] = int'(d[64 + 3 * s +: 3]);
    endfunction

    // contributions that land on each output position
    function int coverage(int position);
      int n = 0;
      for (int s = 0; s < shards && s < 16; s++)
        for (int g = 0; g < shard_granules[s]; g++)
          if (map[s] + g == position)
            n++;
      return n;
    endfunction
  endclass

  // receive-port checks
  function automatic bit flit_passes(table_config t, logic [31:0] header);
    int shard;
    int position;
    if (t == null)
      return 0;
    shard = int'(header[27:24]);
    position = t.map[shard] + int'(header[30:28]);
    if (!t.valid)
      return 0;
    if (shard >= t.shards)
      return 0;
    if (t.expected == 0 || t.granules < 1 || t.granules > 8)
      return 0;
    return position < t.granules;
  endfunction

  // one embedding (table and sample) from its first passing flit to its last egress flit

  typedef enum int {
    FATE_ACCEPTED,
    FATE_COMPLETED,
    FATE_DUPLICATE,
    FATE_CLOSED
  } fate_t;

  class embedding;
    int table_id;
    int sample;
    bit concat;
    int expected;
    int granules;
    logic [31:0] value[8][16];
    bit written[8];
    int count = 0;
    bit complete = 0;
    bit lost = 0;
    int last_edge = 0;
    int complete_edge = 0;
    int first_valid_cycle = -1;
    int next_index = 0;

    function new(int table_id, int sample, table_config t);
      this.table_id = table_id;
      this.sample = sample;
      concat = t.concat;
      expected = t.expected;
      granules = t.granules;
      for (int p = 0; p < 8; p++) begin
        written[p] = 0;
        for (int c = 0; c < 16; c++)
          value[p][c] = 32'd0;
      end
    endfunction

    function int slice();
      return sample & 3;
    endfunction

    function int flits();
      return (granules + 1) / 2;
    endfunction

    function fate_t accept(int position, logic [511:0] data, int edge_index);
      if (complete)
        return FATE_CLOSED;
      if (concat && written[position])
        return FATE_DUPLICATE;
      for (int c = 0; c < 16; c++) begin
        if (written[position])
          value[position][c] = fp32_add(value[position][c], data[32 * c +: 32]);
        else
          value[position][c] = fp32_flush(data[32 * c +: 32]);
      end
      written[position] = 1;
      count++;
      last_edge = edge_index;
      if (count == expected) begin
        complete = 1;
        complete_edge = edge_index;
        return FATE_COMPLETED;
      end
      return FATE_ACCEPTED;
    endfunction

    function logic [255:0] half_data(int position);
      logic [255:0] h = '0;
      if (position < granules && written[position])
        for (int c = 0; c < 16; c++)
          h[16 * c +: 16] = bf16_round(value[position][c]);
      return h;
    endfunction

    function logic [511:0] flit_data(int index);
      return {half_data(2 * index + 1), half_data(2 * index)};
    endfunction

    function logic [31:0] flit_tag(int index);
      return make_tag(table_id, sample, index, index == flits() - 1, 0);
    endfunction
  endclass

endpackage
