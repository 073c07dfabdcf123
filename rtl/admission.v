module admission (
  input  wire        clk,
  input  wire        rst,
  input  wire [5:0]  cfg_trk_slots,
  input  wire [3:0]  cfg_reserve,
  input  wire        slc_trk_release,
  input  wire        cw_request,
  input  wire        cw_deflected,
  input  wire [15:0] cw_stamp,
  input  wire        ccw_request,
  input  wire        ccw_deflected,
  input  wire [15:0] ccw_stamp,
  input  wire        as_oldest_valid,
  input  wire [15:0] as_oldest_stamp,
  input  wire        as_second_valid,
  input  wire [15:0] as_second_stamp,
  input  wire        as_third_valid,
  input  wire        as_third_in_write,
  input  wire [15:0] as_third_stamp,
  input  wire [15:0] as_write_stamp,
  input  wire        as_free_one,
  input  wire        as_free_two,
  input  wire        as_record_valid,
  input  wire        as_record_cw,
  input  wire        as_record_ccw,
  input  wire [15:0] as_record_stamp,
  input  wire        cw_reserved,
  input  wire        ccw_reserved,
  input  wire        retry_cw_head_valid,
  input  wire [15:0] retry_cw_head_stamp,
  input  wire        retry_cw_next_valid,
  input  wire [15:0] retry_cw_next_stamp,
  input  wire        retry_cw_full,
  input  wire        retry_cw_empty,
  input  wire        retry_cw_alone,
  input  wire        retry_cw_reading,
  input  wire [15:0] retry_cw_read_stamp,
  input  wire        retry_ccw_head_valid,
  input  wire [15:0] retry_ccw_head_stamp,
  input  wire        retry_ccw_next_valid,
  input  wire [15:0] retry_ccw_next_stamp,
  input  wire        retry_ccw_full,
  input  wire        retry_ccw_empty,
  input  wire        retry_ccw_alone,
  input  wire        retry_ccw_reading,
  input  wire [15:0] retry_ccw_read_stamp,
  input  wire        park_cw_valid,
  input  wire [15:0] park_cw_stamp,
  input  wire        park_ccw_valid,
  input  wire [15:0] park_ccw_stamp,
  input  wire        hold_cw_starved,
  input  wire        hold_ccw_starved,
  input  wire        room_as,
  input  wire        room_retry_cw,
  input  wire        room_retry_ccw,
  input  wire        room_cw,
  input  wire        room_ccw,
  output wire        grant_as,
  output wire        grant_retry_cw,
  output wire        grant_retry_ccw,
  output wire        grant_cw,
  output wire        grant_ccw,
  output wire        retry_cw_write,
  output wire        retry_ccw_write,
  output wire        retry_cw_from_cw_park,
  output wire        retry_cw_from_ccw_park,
  output wire        retry_ccw_from_cw_park,
  output wire        retry_ccw_from_ccw_park,
  output wire        as_write,
  output wire [3:0]  as_write_select,
  output wire [2:0]  as_oldest_next,
  output wire [3:0]  as_second_next,
  output wire        park_cw_push,
  output wire        park_ccw_push,
  output wire        park_cw_pop,
  output wire        park_ccw_pop,
  output wire        cw_exchange,
  output wire        ccw_exchange,
  output wire        exchange_from_ccw_park,
  output wire        cw_sunk,
  output wire        ccw_sunk,
  output wire [5:0]  used,
  output wire [5:0]  free,
  output wire [2:0]  grants,
  output wire        release_error
);

  // stamp a is older than stamp b, (b - a) mod 2^16 in [1, 2^15)
  // the borrow into bit 15 comes from a compare tree over groups of four bits, to keep the compare shallow
  function older;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] a_low;
    reg   [15:0] b_low;
    reg   [3:0]  greater;
    reg   [3:0]  equal;
    reg          borrow;
    integer      g;
    begin
      a_low = {1'b0, a[14:0]};
      b_low = {1'b0, b[14:0]};
      for (g = 0; g < 4; g = g + 1) begin
        greater[g] = (a_low[4*g +: 4] > b_low[4*g +: 4]);
        equal[g] = (a_low[4*g +: 4] == b_low[4*g +: 4]);
      end
      borrow = greater[3] | (equal[3] & greater[2]) | (&equal[3:2] & greater[1]) | (&equal[3:1] & greater[0]);
      older = ~(a[15] ^ b[15] ^ borrow) & ~(&equal & (a[15] == b[15]));
    end
  endfunction

  // thermometer count of three bits: at least one, two, three
  function [2:0] count_of;
    input [2:0] bits;
    begin
      count_of[0] = |bits;
      count_of[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
      count_of[2] = &bits;
    end
  endfunction

  // thermometer flag at 1 + count, the flags being monotone
  function flag_at;
    input [4:1] flags;
    input [2:0] count;
    begin
      flag_at = flags[1] & (~count[0] | flags[2]) & (~count[1] | flags[3]) & (~count[2] | flags[4]);
    end
  endfunction

  // one-hot count of five bits
  function [5:0] count_of_five;
    input [4:0] bits;
    reg   [2:0] total;
    begin
      total = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]} + {2'd0, bits[4]};
      count_of_five = 6'd1 << total;
    end
  endfunction

  // stamp order, both ways from one compare tree: bit 0 when a is older, bit 1 when b is older
  function [1:0] order;
    input [15:0] a;
    input [15:0] b;
    reg   [15:0] a_low;
    reg   [15:0] b_low;
    reg   [3:0]  greater;
    reg   [3:0]  equal;
    reg          borrow;
    reg          top;
    integer      g;
    begin
      a_low = {1'b0, a[14:0]};
      b_low = {1'b0, b[14:0]};
      for (g = 0; g < 4; g = g + 1) begin
        greater[g] = (a_low[4*g +: 4] > b_low[4*g +: 4]);
        equal[g] = (a_low[4*g +: 4] == b_low[4*g +: 4]);
      end
      borrow = greater[3] | (equal[3] & greater[2]) | (&equal[3:2] & greater[1]) | (&equal[3:1] & greater[0]);
      top = a[15] ^ b[15] ^ borrow;
      order[0] = ~top & ~(&equal & (a[15] == b[15]));
      order[1] = top & ~(&equal);
    end
  endfunction

  reg        release_q;
  reg [5:0]  used_count;
  reg [5:1]  free_ge;
  reg [5:1]  spare_ge;
  reg [2:0]  oldest_source;
  reg        as_before_cw;
  reg        as_before_ccw;
  reg        cw_before_ccw;
  reg        park_ccw_older;

  // stamps of everything that can be pending after this cycle
  // as side: oldest entry, next oldest, cw arrival, ccw arrival, parked request
  // cw side: retry head, next request, cw arrival, row being read, cw parked request, ccw parked request, and
  // the mirror on the ccw side
  wire        park_ccw_first;
  wire [15:0] park_stamp;
  wire [15:0] as_side [0:4];
  wire [15:0] cw_side [0:5];
  wire [15:0] ccw_side [0:5];
  wire [5:0]  cw_older_as [0:4];
  wire [5:0]  as_older_cw [0:4];
  wire [5:0]  ccw_older_as [0:4];
  wire [5:0]  as_older_ccw [0:4];
  wire [5:0]  ccw_older_cw [0:5];
  wire        park_over_oldest;
  wire        park_over_second;

  assign park_ccw_first = park_ccw_valid & (~park_cw_valid | park_ccw_older);
  assign park_stamp = park_ccw_first ? park_ccw_stamp : park_cw_stamp;

  assign as_side[0] = as_oldest_stamp;
  assign as_side[1] = as_second_stamp;
  assign as_side[2] = cw_stamp;
  assign as_side[3] = ccw_stamp;
  assign as_side[4] = park_stamp;
  assign cw_side[0] = retry_cw_head_stamp;
  assign cw_side[1] = retry_cw_next_stamp;
  assign cw_side[2] = cw_stamp;
  assign cw_side[3] = retry_cw_read_stamp;
  assign cw_side[4] = park_cw_stamp;
  assign cw_side[5] = park_ccw_stamp;
  assign ccw_side[0] = retry_ccw_head_stamp;
  assign ccw_side[1] = retry_ccw_next_stamp;
  assign ccw_side[2] = ccw_stamp;
  assign ccw_side[3] = retry_ccw_read_stamp;
  assign ccw_side[4] = park_cw_stamp;
  assign ccw_side[5] = park_ccw_stamp;

  genvar i;
  genvar j;

  generate
    for (i = 0; i < 5; i = i + 1) begin : g_as_side
      for (j = 0; j < 6; j = j + 1) begin : g_retry_side
        wire [1:0] cw_pair = order(as_side[i], cw_side[j]);
        wire [1:0] ccw_pair = order(as_side[i], ccw_side[j]);
        assign as_older_cw[i][j] = cw_pair[0];
        assign cw_older_as[i][j] = cw_pair[1];
        assign as_older_ccw[i][j] = ccw_pair[0];
        assign ccw_older_as[i][j] = ccw_pair[1];
      end
    end
    for (i = 0; i < 6; i = i + 1) begin : g_cw_side
      for (j = 0; j < 6; j = j + 1) begin : g_ccw_side
        assign ccw_older_cw[i][j] = older(ccw_side[j], cw_side[i]);
      end
    end
  endgenerate

  assign park_over_oldest = older(park_stamp, as_oldest_stamp);
  assign park_over_second = older(park_stamp, as_second_stamp);

  // arrivals against the pending transactions
  wire cw_over_as = cw_older_as[0][2];
  wire cw_over_retry_cw = as_older_cw[2][0];
  wire cw_over_retry_ccw = as_older_ccw[2][0];
  wire ccw_over_as = ccw_older_as[0][2];
  wire ccw_over_retry_cw = as_older_cw[3][0];
  wire ccw_over_retry_ccw = as_older_ccw[3][0];
  wire cw_before_ccw_arrival = ~ccw_older_cw[2][2];

  wire oldest_valid = |oldest_source;
  wire cw_oldest = ~oldest_valid | (oldest_source[0] & cw_over_as) | (oldest_source[1] & cw_over_retry_cw) | (oldest_source[2] & cw_over_retry_ccw);
  wire ccw_oldest = ~oldest_valid | (oldest_source[0] & ccw_over_as) | (oldest_source[1] & ccw_over_retry_cw) | (oldest_source[2] & ccw_over_retry_ccw);

  // eligible candidates, before the slot count
  // while a park register is full arrivals wait, so that the released slots go to the stored requests and free
  // an entry or a retry row for the parked request. without this the full ring deadlocks once the park register
  // is full.
  wire park_full = park_cw_valid | park_ccw_valid;
  wire eligible_as = as_oldest_valid & room_as;
  wire eligible_retry_cw = retry_cw_head_valid & room_retry_cw;
  wire eligible_retry_ccw = retry_ccw_head_valid & room_retry_ccw;
  wire eligible_cw = cw_request & room_cw & ~park_full;
  wire eligible_ccw = ccw_request & room_ccw & ~park_full;

  // grant walk, arrivals
  // a pending candidate ahead of an arrival is granted whenever it is eligible and any slot is left for the
  // arrival, so the arrival counts the eligible pending candidates ahead of it instead of their grants
  wire [2:0] cw_pending_ahead = count_of({eligible_as & ~cw_over_as, eligible_retry_cw & ~cw_over_retry_cw, eligible_retry_ccw & ~cw_over_retry_ccw});
  wire [2:0] ccw_pending_ahead = count_of({eligible_as & ~ccw_over_as, eligible_retry_cw & ~ccw_over_retry_cw, eligible_retry_ccw & ~ccw_over_retry_ccw});

  wire [5:1] cw_flags = cw_oldest ? free_ge : spare_ge;
  wire [5:1] ccw_flags = ccw_oldest ? free_ge : spare_ge;

  wire cw_first_grant = eligible_cw & flag_at(cw_flags[4:1], cw_pending_ahead);
  wire ccw_first_grant = eligible_ccw & flag_at(ccw_flags[4:1], ccw_pending_ahead);
  wire cw_second_slot = flag_at(cw_flags[5:2], cw_pending_ahead);
  wire ccw_second_slot = flag_at(ccw_flags[5:2], ccw_pending_ahead);

  assign grant_cw = cw_first_grant & (cw_before_ccw_arrival | ~ccw_first_grant | cw_second_slot);
  assign grant_ccw = ccw_first_grant & (~cw_before_ccw_arrival | ~cw_first_grant | ccw_second_slot);

  // grant walk, pending candidates
  // the flags each would use with none, one or two arrivals ahead are found before the arrival grants
  wire [2:0] as_pending_ahead = count_of({1'b0, eligible_retry_cw & ~as_before_cw, eligible_retry_ccw & ~as_before_ccw});
  (* keep *) wire [2:0] retry_cw_pending_ahead = count_of({1'b0, eligible_as & as_before_cw, eligible_retry_ccw & ~cw_before_ccw});
  (* keep *) wire [2:0] retry_ccw_pending_ahead = count_of({1'b0, eligible_as & as_before_ccw, eligible_retry_cw & cw_before_ccw});

  wire [2:0] as_slots = {flag_at({1'b0, free_ge[5:3]}, as_pending_ahead), flag_at(free_ge[5:2], as_pending_ahead), flag_at(free_ge[4:1], as_pending_ahead)};
  (* keep *) wire [2:0] retry_cw_slots = {flag_at({1'b0, free_ge[5:3]}, retry_cw_pending_ahead), flag_at(free_ge[5:2], retry_cw_pending_ahead), flag_at(free_ge[4:1], retry_cw_pending_ahead)};
  (* keep *) wire [2:0] retry_ccw_slots = {flag_at({1'b0, free_ge[5:3]}, retry_ccw_pending_ahead), flag_at(free_ge[5:2], retry_ccw_pending_ahead), flag_at(free_ge[4:1], retry_ccw_pending_ahead)};

  wire [2:0] as_arrivals_ahead = count_of({1'b0, grant_cw & cw_over_as, grant_ccw & ccw_over_as});
  wire [2:0] retry_cw_arrivals_ahead = count_of({1'b0, grant_cw & cw_over_retry_cw, grant_ccw & ccw_over_retry_cw});
  wire [2:0] retry_ccw_arrivals_ahead = count_of({1'b0, grant_cw & cw_over_retry_ccw, grant_ccw & ccw_over_retry_ccw});

  assign grant_as = eligible_as & flag_at({1'b0, as_slots}, as_arrivals_ahead);

  retry_grant u_retry_cw_grant (
    .eligible       (eligible_retry_cw),
    .slots          (retry_cw_slots),
    .arrivals_ahead (retry_cw_arrivals_ahead),
    .grant          (grant_retry_cw)
  );

  retry_grant u_retry_ccw_grant (
    .eligible       (eligible_retry_ccw),
    .slots          (retry_ccw_slots),
    .arrivals_ahead (retry_ccw_arrivals_ahead),
    .grant          (grant_retry_ccw)
  );

  // refused arrivals
  wire cw_refused = cw_request & ~grant_cw;
  wire ccw_refused = ccw_request & ~grant_ccw;
  wire cw_overflow_only = ~cw_deflected & ~cw_oldest;
  wire ccw_overflow_only = ~ccw_deflected & ~ccw_oldest;
  wire cw_wants_as = cw_deflected | cw_oldest | retry_cw_full;
  wire ccw_wants_as = ccw_deflected | ccw_oldest | retry_ccw_full;

  // anti-starvation entries free after this cycle's grant, which frees its entry at once
  wire as_room_one = as_free_one | grant_as;
  wire as_room_two = as_free_two | (as_free_one & grant_as);

  // while a request is recorded, the entry held for it is kept from everyone else
  // the hold ends in the cycle in which the recorded request is granted on arrival, so the other ring's
  // request may take that entry at once
  wire record_granted = (as_record_cw & grant_cw) | (as_record_ccw & grant_ccw);
  wire cw_may_enter = as_room_one & (~as_record_valid | as_record_cw | record_granted | (~cw_overflow_only & as_room_two));
  wire ccw_may_enter = as_room_one & (~as_record_valid | as_record_ccw | record_granted | (~ccw_overflow_only & as_room_two));

  // a parked request leaves the only free entry to an older recorded request, which is back within a circuit
  wire record_live = as_record_valid & ~record_granted;
  wire park_over_record = older(park_stamp, as_record_stamp);
  wire park_write = park_full & as_room_one & (~record_live | as_room_two | park_over_record);
  wire cw_as_candidate = cw_refused & cw_wants_as & cw_may_enter;
  wire ccw_as_candidate = ccw_refused & ccw_wants_as & ccw_may_enter;
  wire cw_to_as = cw_as_candidate & ~park_write & (cw_before_ccw_arrival | ~ccw_as_candidate);
  wire ccw_to_as = ccw_as_candidate & ~park_write & (~cw_before_ccw_arrival | ~cw_as_candidate);

  assign as_write = park_write | cw_to_as | ccw_to_as;
  assign as_write_select = {park_write & park_ccw_first, park_write & ~park_ccw_first, ccw_to_as, cw_to_as};

  // retry banks count a head granted in this cycle as gone
  wire retry_cw_room = ~retry_cw_full | grant_retry_cw;
  wire retry_ccw_room = ~retry_ccw_full | grant_retry_ccw;

  // parked requests that stay go to their own ring's retry bank, else to the other one, ahead of the arrivals.
  // the older parked request chooses first, and a bank takes one request per cycle.
  wire cw_park_left = park_cw_valid & ~(park_write & ~park_ccw_first);
  wire ccw_park_left = park_ccw_valid & ~(park_write & park_ccw_first);
  wire first_left = park_ccw_first ? ccw_park_left : cw_park_left;
  wire second_left = park_ccw_first ? cw_park_left : ccw_park_left;
  wire first_own_room = park_ccw_first ? retry_ccw_room : retry_cw_room;
  wire first_other_room = park_ccw_first ? retry_cw_room : retry_ccw_room;
  wire first_to_own = first_left & first_own_room;
  wire first_to_other = first_left & ~first_own_room & first_other_room;
  wire second_to_own = second_left & first_other_room & ~first_to_other;
  wire second_to_other = second_left & ~second_to_own & first_own_room & ~first_to_own;

  assign retry_cw_from_cw_park = park_ccw_first ? second_to_own : first_to_own;
  assign retry_ccw_from_cw_park = park_ccw_first ? second_to_other : first_to_other;
  assign retry_ccw_from_ccw_park = park_ccw_first ? first_to_own : second_to_own;
  assign retry_cw_from_ccw_park = park_ccw_first ? first_to_other : second_to_other;

  wire retry_cw_from_park = retry_cw_from_cw_park | retry_cw_from_ccw_park;
  wire retry_ccw_from_park = retry_ccw_from_cw_park | retry_ccw_from_ccw_park;
  wire cw_to_retry = cw_refused & ~cw_to_as & retry_cw_room & ~retry_cw_from_park;
  wire ccw_to_retry = ccw_refused & ~ccw_to_as & retry_ccw_room & ~retry_ccw_from_park;

  assign retry_cw_write = cw_to_retry | retry_cw_from_park;
  assign retry_ccw_write = ccw_to_retry | retry_ccw_from_park;

  // when the recorded request takes the last free entry while a parked request stays, the parked request
  // leaves in that slot, deflected, so that the park register drains even when no entry or row frees for it
  wire first_stays = first_left & ~first_to_own & ~first_to_other;
  wire second_stays = second_left & ~second_to_own & ~second_to_other;
  wire last_entry = ~as_room_two & (first_stays | second_stays);

  assign cw_exchange = cw_to_as & as_record_cw & last_entry;
  assign ccw_exchange = ccw_to_as & as_record_ccw & last_entry;
  assign exchange_from_ccw_park = first_stays ? park_ccw_first : ~park_ccw_first;

  wire exchange = cw_exchange | ccw_exchange;

  assign park_cw_pop = (park_write & ~park_ccw_first) | retry_cw_from_cw_park | retry_ccw_from_cw_park | (exchange & ~exchange_from_ccw_park);
  assign park_ccw_pop = (park_write & park_ccw_first) | retry_cw_from_ccw_park | retry_ccw_from_ccw_park | (exchange & exchange_from_ccw_park);

  // park registers take only what would be deflected
  // a register whose request enters the buffer in this cycle is still full, so one held flit parks one request.
  // a request whose slot is reserved for another stop is not parked, since its slot would leave reserved and
  // the held flit could not take it.
  assign park_cw_push = cw_refused & ~cw_to_as & ~cw_to_retry & hold_cw_starved & ~park_cw_valid & ~cw_reserved;
  assign park_ccw_push = ccw_refused & ~ccw_to_as & ~ccw_to_retry & hold_ccw_starved & ~park_ccw_valid & ~ccw_reserved;

  // order of the two park registers for the next cycle, kept in a flop so the parked stamp is picked early
  wire park_ccw_older_next = park_ccw_push ? (park_cw_push ? ~cw_before_ccw_arrival : older(ccw_stamp, park_cw_stamp)) : (park_cw_push ? older(park_ccw_stamp, cw_stamp) : older(park_ccw_stamp, park_cw_stamp));

  always @(posedge clk) begin
    if (rst) begin
      park_ccw_older <= 1'b0;
    end else begin
      park_ccw_older <= park_ccw_older_next;
    end
  end

  assign cw_sunk = grant_cw | cw_to_as | cw_to_retry | park_cw_push;
  assign ccw_sunk = grant_ccw | ccw_to_as | ccw_to_retry | park_ccw_push;

  // oldest and second oldest anti-starvation entries after this cycle
  // a new entry is younger than a stored one of equal stamp
  wire       new_is_cw = as_write_select[0];
  wire       new_is_ccw = as_write_select[1];
  wire       new_over_oldest = new_is_cw ? cw_older_as[0][2] : new_is_ccw ? ccw_older_as[0][2] : park_over_oldest;
  wire       new_over_second = new_is_cw ? cw_older_as[1][2] : new_is_ccw ? ccw_older_as[1][2] : park_over_second;
  wire       new_over_stored_third = new_is_cw ? older(cw_stamp, as_third_stamp) : new_is_ccw ? older(ccw_stamp, as_third_stamp) : older(park_stamp, as_third_stamp);
  wire       new_over_write = new_is_cw ? older(cw_stamp, as_write_stamp) : new_is_ccw ? older(ccw_stamp, as_write_stamp) : older(park_stamp, as_write_stamp);
  wire       new_over_third = as_third_in_write ? new_over_write : new_over_stored_third;
  wire       new_first = grant_as ? (~as_second_valid | new_over_second) : (~as_oldest_valid | new_over_oldest);
  wire       new_second = grant_as ? (~as_third_valid | new_over_third) : (~as_second_valid | new_over_second);
  wire       take_new = as_write & new_first;
  wire       new_to_second = as_write & ~new_first & new_second;

  assign as_oldest_next = {take_new, ~take_new & grant_as, ~take_new & ~grant_as};
  assign as_second_next = {grant_as & ~take_new & ~new_to_second, new_to_second, ~grant_as & take_new, (~grant_as & ~take_new & ~new_to_second) | (grant_as & take_new)};

  // pending candidates left by this cycle
  // a granted retry head is replaced from the next flops, or from the returning row when the bank was also
  // granted in the cycle before. only that second case brings macro read data into the oldest value.
  wire cw_straight = retry_cw_empty | (grant_retry_cw & retry_cw_alone);
  wire ccw_straight = retry_ccw_empty | (grant_retry_ccw & retry_ccw_alone);

  wire [4:0] as_next;
  wire [5:0] cw_next;
  wire [5:0] ccw_next;

  assign as_next[0] = as_oldest_next[0] & as_oldest_valid;
  assign as_next[1] = as_oldest_next[1] & as_second_valid;
  assign as_next[2] = take_new & cw_to_as;
  assign as_next[3] = take_new & ccw_to_as;
  assign as_next[4] = take_new & park_write;
  assign cw_next[0] = retry_cw_head_valid & ~grant_retry_cw;
  assign cw_next[1] = grant_retry_cw & retry_cw_next_valid;
  assign cw_next[2] = cw_to_retry & cw_straight;
  assign cw_next[3] = grant_retry_cw & retry_cw_reading;
  assign cw_next[4] = retry_cw_from_cw_park & cw_straight;
  assign cw_next[5] = retry_cw_from_ccw_park & cw_straight;
  assign ccw_next[0] = retry_ccw_head_valid & ~grant_retry_ccw;
  assign ccw_next[1] = grant_retry_ccw & retry_ccw_next_valid;
  assign ccw_next[2] = ccw_to_retry & ccw_straight;
  assign ccw_next[3] = grant_retry_ccw & retry_ccw_reading;
  assign ccw_next[4] = retry_ccw_from_cw_park & ccw_straight;
  assign ccw_next[5] = retry_ccw_from_ccw_park & ccw_straight;

  reg cw_over_as_next;
  reg ccw_over_as_next;
  reg ccw_over_cw_next;

  always @(*) begin : next_order
    integer a;
    integer r;
    cw_over_as_next = 1'b0;
    ccw_over_as_next = 1'b0;
    ccw_over_cw_next = 1'b0;
    for (a = 0; a < 5; a = a + 1) begin
      for (r = 0; r < 6; r = r + 1) begin
        cw_over_as_next = cw_over_as_next | (as_next[a] & cw_next[r] & cw_older_as[a][r]);
        ccw_over_as_next = ccw_over_as_next | (as_next[a] & ccw_next[r] & ccw_older_as[a][r]);
      end
    end
    for (a = 0; a < 6; a = a + 1) begin
      for (r = 0; r < 6; r = r + 1) begin
        ccw_over_cw_next = ccw_over_cw_next | (cw_next[a] & ccw_next[r] & ccw_older_cw[a][r]);
      end
    end
  end

  wire as_pending_next = |as_next;
  wire cw_pending_next = |cw_next;
  wire ccw_pending_next = |ccw_next;

  // oldest pending transaction and the order of the pending candidates
  // equal stamps rank the anti-starvation buffer first, then the cw retry head
  always @(posedge clk) begin
    if (rst) begin
      oldest_source <= 3'd0;
      as_before_cw <= 1'b1;
      as_before_ccw <= 1'b1;
      cw_before_ccw <= 1'b1;
    end else begin
      oldest_source[0] <= as_pending_next & (~cw_pending_next | ~cw_over_as_next) & (~ccw_pending_next | ~ccw_over_as_next);
      oldest_source[1] <= cw_pending_next & (~as_pending_next | cw_over_as_next) & (~ccw_pending_next | ~ccw_over_cw_next);
      oldest_source[2] <= ccw_pending_next & (~as_pending_next | ccw_over_as_next) & (~cw_pending_next | ccw_over_cw_next);
      as_before_cw <= ~cw_over_as_next;
      as_before_ccw <= ~ccw_over_as_next;
      cw_before_ccw <= ~ccw_over_cw_next;
    end
  end

  // slot count
  // the sums for each number of grants are formed early, and the grant walk only picks one of them
  wire       used_zero = (used_count == 6'd0);
  wire       release_taken = release_q & ~used_zero;
  (* keep *) wire [5:0] grants_count = count_of_five({grant_ccw, grant_cw, grant_retry_ccw, grant_retry_cw, grant_as});

  reg [5:0] used_next;

  always @(*) begin : used_select
    integer g;
    used_next = 6'd0;
    for (g = 0; g <= 5; g = g + 1) begin
      used_next = used_next | ({6{grants_count[g]}} & (release_taken ? used_count + g[5:0] - 6'd1 : used_count + g[5:0]));
    end
  end

  assign used = used_count;
  assign free = (cfg_trk_slots > used_count) ? (cfg_trk_slots - used_count) : 6'd0;
  assign release_error = release_q & used_zero;
  assign grants = {2'd0, grant_as} + {2'd0, grant_retry_cw} + {2'd0, grant_retry_ccw} + {2'd0, grant_cw} + {2'd0, grant_ccw};

  always @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
      used_count <= 6'd0;
    end else begin
      release_q <= slc_trk_release;
      used_count <= used_next;
    end
  end

  // thermometer flags for the next cycle
  // each flag is compared early for every number of grants, and the grant walk only picks one of them
  wire signed [7:0] free_base = $signed({2'b00, cfg_trk_slots}) - $signed({2'b00, used_count});
  wire signed [7:0] spare_base = $signed({2'b00, cfg_trk_slots}) - $signed({4'b0000, cfg_reserve}) - $signed({2'b00, used_count});

  (* keep *) reg [10:1] free_at;
  reg [10:1] spare_at;
  reg [5:1]  free_next;
  reg [5:1]  spare_next;

  always @(*) begin : flag_select
    integer k;
    integer g;
    reg signed [7:0] step;
    for (k = 1; k <= 10; k = k + 1) begin
      step = k[7:0] - {7'd0, release_taken};
      free_at[k] = (free_base >= step);
      spare_at[k] = (spare_base >= step);
    end
    for (k = 1; k <= 5; k = k + 1) begin
      free_next[k] = 1'b0;
      spare_next[k] = 1'b0;
      for (g = 0; g <= 5; g = g + 1) begin
        free_next[k] = free_next[k] | (grants_count[g] & free_at[k + g]);
        spare_next[k] = spare_next[k] | (grants_count[g] & spare_at[k + g]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      free_ge <= 5'd0;
      spare_ge <= 5'd0;
    end else begin
      free_ge <= free_next;
      spare_ge <= spare_next;
    end
  end

endmodule
