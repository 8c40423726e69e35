// Pipelined search for the two oldest releasable buckets in window order.
module rsq_bucket_search
  import rsq_pkg::*;
#(
  localparam int GROUP_W = 16,
  localparam int GROUPS = NUM_BUCKETS / GROUP_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [NUM_BUCKETS-1:0] occupancy,
  input  logic [GROUPS-1:0]      exclude_group,   // bucket being popped: its group
  input  logic [GROUP_W-1:0]     exclude_low,     // and its place in the group
  input  logic [TS_W-1:0]        release_time,
  input  logic [TS_W-1:0]        safe_time,
  input  logic                   flush,

  output logic                   first_valid,
  output logic [BUCKET_W-1:0]    first_bucket,
  output logic [TS_W-1:0]        first_time,
  output logic                   second_valid,
  output logic [BUCKET_W-1:0]    second_bucket,
  output logic [TS_W-1:0]        second_time,

  // Taken from this cycle's map, for R to follow the safe time
  output logic                   found_now,
  output logic [TS_W-1:0]        search_limit
);

  localparam int LOW_W = $clog2(GROUP_W);
  localparam int GROUP_INDEX_W = BUCKET_W - LOW_W;
  localparam int LANES = GROUPS + 1;
  localparam int ORDER = 2 * GROUPS + 1;
  localparam int UPPER_W = TS_W - BUCKET_W;
  localparam int SCAN_W = 2 * LOW_W + 2;

  // Window order runs from R up to the last bucket, wraps to bucket 0 and ends below R.
  // Lane g scans group g, in R's group only the buckets from R up. The last lane scans the
  // buckets of R's group below R, which come last in the window.

  logic [TS_W-1:0]          safe_distance;
  logic                     behind;
  logic                     whole_window;
  logic                     wraps;
  logic [NUM_BUCKETS-1:0]   from_release;
  logic [NUM_BUCKETS-1:0]   up_to_safe;
  logic [NUM_BUCKETS-1:0]   eligible_next;

  logic [NUM_BUCKETS-1:0]   eligible;
  logic [GROUPS-1:0]        release_group;     // one-hot
  logic [GROUPS-1:0]        from_release_group;
  logic [GROUP_W-1:0]       from_release_low;
  logic [GROUP_INDEX_W-1:0] release_group_index;
  logic [TS_W-1:0]          mask_limit;
  logic [UPPER_W-1:0]       mask_upper;

  logic [NUM_BUCKETS-1:0]   exclude;
  logic [NUM_BUCKETS-1:0]   candidates;
  logic [GROUP_W-1:0]       release_group_bits;
  logic [LANES-1:0]         scan_any;

  logic [LANES-1:0]         lane_any;
  logic [LANES-1:0][LOW_W-1:0] lane_first;
  logic [LANES-1:0]         lane_two;
  logic [LANES-1:0][LOW_W-1:0] lane_second;
  logic [GROUPS-1:0]        lane_from_release;
  logic [GROUP_INDEX_W-1:0] lane_release_group;
  logic [UPPER_W-1:0]       lane_upper;

  logic [ORDER-1:0]         order_any;
  logic [ORDER-1:0]         order_two;
  logic [ORDER-1:0]         first_hot;
  logic [ORDER-1:0]         second_hot;
  logic [BUCKET_W-1:0]      first_bucket_next;
  logic [BUCKET_W-1:0]      second_bucket_next;
  logic                     first_wrapped;
  logic                     second_wrapped;
  logic                     found_second;

  // Scans a group for its lowest two set bits: {any, first, two, second}.
  function automatic logic [SCAN_W-1:0] scan_group(input logic [GROUP_W-1:0] bits);
    logic             seen_one;
    logic             seen_two;
    logic [LOW_W-1:0] first;
    logic [LOW_W-1:0] second;
    seen_one = 1'b0;
    seen_two = 1'b0;
    first = '0;
    second = '0;
    for (int position = 0; position < GROUP_W; position++) begin
      if (bits[position] && seen_one && !seen_two) begin
        second = LOW_W'(position);
      end
      if (bits[position] && !seen_one) begin
        first = LOW_W'(position);
      end
      seen_two = seen_two || (bits[position] && seen_one);
      seen_one = seen_one || bits[position];
    end
    return {seen_one, first, seen_two, second};
  endfunction

  // MASK STAGE
  // Releasable buckets run from R to the safe time, or the whole window when the safe time is
  // a window or more ahead or the slice is flushing. The mask is registered, so the map of
  // each cycle meets the safe time of the cycle before. A cell classified in that cycle is
  // not in the map yet, and it is at or past that safe time, so no search passes its bucket.
  assign safe_distance = safe_time - release_time;
  assign behind = safe_distance[TS_W-1];
  assign whole_window = flush || (!behind && (|safe_distance[TS_W-1:BUCKET_W] || &safe_distance[BUCKET_W-1:0]));
  assign wraps = safe_time[BUCKET_W-1:0] < release_time[BUCKET_W-1:0];

  for (genvar bucket = 0; bucket < NUM_BUCKETS; bucket++) begin : g_bound
    assign from_release[bucket] = BUCKET_W'(bucket) >= release_time[BUCKET_W-1:0];
    assign up_to_safe[bucket] = BUCKET_W'(bucket) <= safe_time[BUCKET_W-1:0];
  end

  always_comb begin
    if (whole_window) begin
      eligible_next = '1;
    end else if (behind) begin
      eligible_next = '0;
    end else if (wraps) begin
      eligible_next = from_release | up_to_safe;
    end else begin
      eligible_next = from_release & up_to_safe;
    end
  end

  always_ff @(posedge clk) begin
    eligible <= eligible_next;
    release_group_index <= release_time[BUCKET_W-1:LOW_W];
    mask_limit <= safe_time;
    mask_upper <= release_time[TS_W-1:BUCKET_W];
    for (int group = 0; group < GROUPS; group++) begin
      release_group[group] <= release_time[BUCKET_W-1:LOW_W] == GROUP_INDEX_W'(group);
      from_release_group[group] <= release_time[BUCKET_W-1:LOW_W] <= GROUP_INDEX_W'(group);
    end
    for (int position = 0; position < GROUP_W; position++) begin
      from_release_low[position] <= release_time[LOW_W-1:0] <= LOW_W'(position);
    end
  end

  // GROUP STAGE
  // The bucket being popped stays occupied for appends but is kept out of the search.
  for (genvar group = 0; group < GROUPS; group++) begin : g_exclude
    assign exclude[group*GROUP_W +: GROUP_W] = exclude_group[group] ? exclude_low : '0;
  end

  assign candidates = occupancy & eligible & ~exclude;

  always_comb begin
    release_group_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      release_group_bits |= release_group[group] ? candidates[group*GROUP_W +: GROUP_W] : '0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUP_W-1:0] bits;
    logic [SCAN_W-1:0]  scan;
    logic               any_seen;
    logic               two_seen;
    logic [LOW_W-1:0]   first;
    logic [LOW_W-1:0]   second;

    if (lane < GROUPS) begin : g_group
      assign bits = candidates[lane*GROUP_W +: GROUP_W] & (release_group[lane] ? from_release_low : '1);
    end else begin : g_below_release
      assign bits = release_group_bits & ~from_release_low;
    end

    assign scan = scan_group(bits);
    assign scan_any[lane] = scan[SCAN_W-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        any_seen <= 1'b0;
        two_seen <= 1'b0;
      end else begin
        any_seen <= scan[SCAN_W-1];
        two_seen <= scan[LOW_W];
      end
    end

    always_ff @(posedge clk) begin
      first <= scan[LOW_W+1 +: LOW_W];
      second <= scan[0 +: LOW_W];
    end

    assign lane_any[lane] = any_seen;
    assign lane_two[lane] = two_seen;
    assign lane_first[lane] = first;
    assign lane_second[lane] = second;
  end

  always_ff @(posedge clk) begin
    lane_from_release <= from_release_group;
    lane_release_group <= release_group_index;
    lane_upper <= mask_upper;
  end

  assign found_now = |scan_any;
  assign search_limit = mask_limit;

  // ORDER STAGE
  // Order positions: groups from R's group up, then the groups below it, then the last lane.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      order_any[group] = lane_any[group] && lane_from_release[group];
      order_any[GROUPS + group] = lane_any[group] && !lane_from_release[group];
      order_two[group] = lane_two[group];
      order_two[GROUPS + group] = lane_two[group];
    end
    order_any[ORDER-1] = lane_any[GROUPS];
    order_two[ORDER-1] = lane_two[GROUPS];
  end

  always_comb begin
    logic seen_one;
    logic seen_two;
    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int position = 0; position < ORDER; position++) begin
      first_hot[position] = order_any[position] && !seen_one;
      second_hot[position] = order_any[position] && seen_one && !seen_two;
      seen_two = seen_two || (order_any[position] && seen_one);
      seen_one = seen_one || order_any[position];
    end
  end

  always_comb begin
    logic [BUCKET_W-1:0] base;
    logic [LOW_W-1:0]    first_low;
    logic [LOW_W-1:0]    second_low;
    logic                wrapped;
    first_bucket_next = '0;
    second_bucket_next = '0;
    first_wrapped = 1'b0;
    second_wrapped = 1'b0;
    found_second = 1'b0;
    for (int position = 0; position < ORDER; position++) begin
      if (position == ORDER - 1) begin
        base = {lane_release_group, LOW_W'(0)};
        first_low = lane_first[GROUPS];
        second_low = lane_second[GROUPS];
      end else begin
        base = BUCKET_W'((position % GROUPS) * GROUP_W);
        first_low = lane_first[position % GROUPS];
        second_low = lane_second[position % GROUPS];
      end
      wrapped = position >= GROUPS;
      if (first_hot[position]) begin
        first_bucket_next |= base | BUCKET_W'(first_low);
        first_wrapped |= wrapped;
      end
      if (first_hot[position] && order_two[position]) begin
        second_bucket_next |= base | BUCKET_W'(second_low);
        second_wrapped |= wrapped;
        found_second = 1'b1;
      end
      if (second_hot[position] && !(|(first_hot & order_two))) begin
        second_bucket_next |= base | BUCKET_W'(first_low);
        second_wrapped |= wrapped;
        found_second = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= |order_any;
      second_valid <= found_second;
    end
  end

  always_ff @(posedge clk) begin
    first_bucket <= first_bucket_next;
    second_bucket <= second_bucket_next;
    first_time <= {first_wrapped ? lane_upper + 1'b1 : lane_upper, first_bucket_next};
    second_time <= {second_wrapped ? lane_upper + 1'b1 : lane_upper, second_bucket_next};
  end

endmodule
