// Class scheduler
module txb_sched (
  input  logic             clk,
  input  logic             rst_n,

  // settings
  input  logic [7:0]       class_strict,
  input  logic [7:0][15:0] quantum,
  input  logic             pace_enable,
  input  logic [15:0]      pace_gain,

  // class state
  input  logic [7:0]       paused,
  input  logic [7:0]       parked,
  input  logic [7:0]       frame_ready,
  input  logic [7:0][13:0] head_len,
  input  logic [7:0]       head_bad,
  input  logic [7:0][7:0]  head_page,
  input  logic [7:0][6:0]  head_slot,

  // registered winner offered to the egress
  output logic             offer_valid,
  output logic [2:0]       offer_class,
  output logic [13:0]      offer_len,
  output logic             offer_bad,
  output logic [7:0]       offer_page,
  output logic [6:0]       offer_slot,
  input  logic             grant_en
);

  import txb_pkg::*;

  localparam int DEFICIT_BITS = 18;
  localparam int BALANCE_BITS = 19;

  // offer register
  logic                    offer_q;
  logic [2:0]              offer_class_q;
  logic                    offer_strict_q;
  logic [13:0]             offer_len_q;
  logic                    offer_bad_q;
  logic [7:0]              offer_page_q;
  logic [6:0]              offer_slot_q;

  // deficits and pacing balance
  logic signed [DEFICIT_BITS-1:0] deficit_q [CLASSES];
  logic signed [BALANCE_BITS-1:0] balance_q;
  logic                           charge_q;
  logic [15:0]                    start_cost_q;
  logic                           pace_closed_q;

  // eligibility flags
  logic [CLASSES-1:0]      candidate;
  logic [CLASSES-1:0]      drr_candidate;
  logic [CLASSES-1:0]      drr_funded;
  logic [CLASSES-1:0]      drr_funded_next;
  logic [CLASSES-1:0]      deficit_negative;
  logic [CLASSES-1:0]      deficit_positive;
  logic [CLASSES-1:0]      granted;
  logic [CLASSES-1:0]      eligible_strict_q;
  logic [CLASSES-1:0]      eligible_drr_q;

  // register eligibility flags
  assign candidate = ~paused & ~parked & frame_ready;
  assign drr_candidate = candidate & ~class_strict;
  assign drr_funded = drr_candidate & ~deficit_negative;

  always_comb begin
    granted = '0;
    granted[offer_class_q] = grant_en;
  end

  // Leave the granted class out of the next pick, because its frame_ready
  // and head fields still describe the granted frame in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_strict_q <= '0;
      eligible_drr_q <= '0;
    end else begin
      eligible_strict_q <= candidate & class_strict & ~granted;
      eligible_drr_q <= drr_candidate & drr_funded_next & ~granted;
    end
  end

  // pick by rotating priority
  logic                    strict_any;
  logic                    strict_hold;
  logic                    strict_granted_q;
  logic [CLASSES-1:0]      request_strict;
  logic [CLASSES-1:0]      request_drr;
  logic [CLASSES-1:0]      request;
  logic [CLASSES-1:0]      rotate_mask;
  logic [CLASSES-1:0]      request_above;
  logic [CLASSES-1:0]      winner;
  logic [2:0]              winner_class;
  logic                    pick_valid;
  logic [CLASSES-1:0]      strict_rotate_q;
  logic [CLASSES-1:0]      drr_rotate_q;

  function automatic logic [CLASSES-1:0] lowest_one(input logic [CLASSES-1:0] bits);
    lowest_one = bits & (~bits + 1'b1);
  endfunction

  // Hold deficit round robin classes back while a strict class is masked
  // after its grant, so that its next short frame is not passed over.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strict_granted_q <= 1'b0;
    end else begin
      strict_granted_q <= |(granted & class_strict);
    end
  end

  assign strict_hold = (|(granted & class_strict)) | strict_granted_q;
  assign request_strict = eligible_strict_q & ~granted;
  assign request_drr = strict_hold ? '0 : eligible_drr_q & ~granted;
  assign strict_any = |request_strict;
  assign request = strict_any ? request_strict : request_drr;
  assign rotate_mask = strict_any ? strict_rotate_q : drr_rotate_q;
  assign request_above = request & rotate_mask;
  assign winner = (|request_above) ? lowest_one(request_above) : lowest_one(request);
  assign pick_valid = |request;

  always_comb begin
    winner_class = '0;
    for (int c = 0; c < CLASSES; c++) begin
      winner_class |= winner[c] ? 3'(c) : 3'd0;
    end
  end

  // capture head of winner
  logic [13:0]             pick_len;
  logic                    pick_bad;
  logic [7:0]              pick_page;
  logic [6:0]              pick_slot;

  always_comb begin
    pick_len = '0;
    pick_bad = 1'b0;
    pick_page = '0;
    pick_slot = '0;
    for (int c = 0; c < CLASSES; c++) begin
      pick_len |= head_len[c] & {14{winner[c]}};
      pick_bad |= head_bad[c] & winner[c];
      pick_page |= head_page[c] & {8{winner[c]}};
      pick_slot |= head_slot[c] & {7{winner[c]}};
    end
  end

  // offer the winner to the egress
  logic                    pace_open;

  assign pace_open = ~pace_enable | ~pace_closed_q;

  // Register a new winner every cycle, so that a pause or a strict class that
  // becomes eligible changes the offer within two cycles without ever
  // leaving the egress without one.
  assign offer_valid = offer_q & pace_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= 1'b0;
      offer_class_q <= '0;
      offer_strict_q <= 1'b0;
    end else begin
      offer_q <= pick_valid;
      offer_class_q <= winner_class;
      offer_strict_q <= strict_any;
    end
  end

  always_ff @(posedge clk) begin
    offer_len_q <= pick_len;
    offer_bad_q <= pick_bad;
    offer_page_q <= pick_page;
    offer_slot_q <= pick_slot;
  end

  assign offer_class = offer_class_q;
  assign offer_len = offer_len_q;
  assign offer_bad = offer_bad_q;
  assign offer_page = offer_page_q;
  assign offer_slot = offer_slot_q;

  // rotate priority after a grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strict_rotate_q <= '1;
      drr_rotate_q <= '1;
    end else if (grant_en) begin
      if (offer_strict_q) begin
        strict_rotate_q <= CLASSES'({CLASSES{1'b1}} << (4'(offer_class_q) + 4'd1));
      end else begin
        drr_rotate_q <= CLASSES'({CLASSES{1'b1}} << (4'(offer_class_q) + 4'd1));
      end
    end
  end

  // refill and charge deficits
  logic                           replenish;
  logic signed [DEFICIT_BITS-1:0] deficit_refill [CLASSES];

  assign replenish = (|drr_candidate) & ~(|drr_funded);

  // The flags are registered from the refilled deficit in the cycle of the
  // refill, so a refill adds no cycle before the class can be picked.
  for (genvar c = 0; c < CLASSES; c++) begin : g_deficit
    assign deficit_refill[c] = deficit_q[c] + DEFICIT_BITS'(quantum[c]);
    assign deficit_negative[c] = deficit_q[c][DEFICIT_BITS-1];
    assign deficit_positive[c] = ~deficit_q[c][DEFICIT_BITS-1] & (|deficit_q[c]);
    assign drr_funded_next[c] = replenish ? ~deficit_refill[c][DEFICIT_BITS-1] : ~deficit_negative[c];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deficit_q[c] <= '0;
      end else if (class_strict[c]) begin
        deficit_q[c] <= '0;
      end else if (granted[c]) begin
        deficit_q[c] <= deficit_q[c] - DEFICIT_BITS'(offer_len_q);
      end else if (replenish & drr_candidate[c]) begin
        deficit_q[c] <= deficit_refill[c];
      end else if (!frame_ready[c] & deficit_positive[c]) begin
        deficit_q[c] <= '0;
      end
    end
  end

  // pace frame starts
  logic signed [BALANCE_BITS-1:0] balance_spent;
  logic signed [BALANCE_BITS-1:0] balance_gained;
  logic signed [BALANCE_BITS-1:0] offer_cost;
  logic signed [BALANCE_BITS-1:0] offer_cost_less_gain;

  // Charge the start cost one cycle after the grant to keep the length
  // arithmetic off the grant path. balance_q holds the balance plus
  // PACE_GAIN in that cycle, and balance_spent is the balance itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_q <= 1'b0;
    end else begin
      charge_q <= grant_en;
    end
  end

  assign balance_spent = charge_q ? balance_q - BALANCE_BITS'(start_cost_q) : balance_q;
  assign balance_gained = balance_spent + BALANCE_BITS'(pace_gain);
  assign offer_cost = BALANCE_BITS'(3 * (32'(offer_len_q) + 20));
  assign offer_cost_less_gain = offer_cost - BALANCE_BITS'(pace_gain);

  // Charge the balance instead of the cost where the balance is the larger,
  // so that the charged balance is capped at PACE_GAIN.
  always_ff @(posedge clk) begin
    if (grant_en) begin
      if (balance_spent > offer_cost) begin
        start_cost_q <= 16'(balance_spent);
      end else begin
        start_cost_q <= 16'(offer_cost);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      balance_q <= '0;
    end else if (!pace_enable) begin
      balance_q <= BALANCE_BITS'(pace_gain);
    end else if (grant_en) begin
      balance_q <= balance_gained;
    end else if (balance_spent >= 0) begin
      balance_q <= BALANCE_BITS'(pace_gain);
    end else begin
      balance_q <= balance_gained;
    end
  end

  // Register the sign of the next balance, charged where a frame starts,
  // so that a start in the charge cycle sees it without any arithmetic on
  // the grant path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_closed_q <= 1'b0;
    end else if (!pace_enable) begin
      pace_closed_q <= 1'b0;
    end else if (grant_en) begin
      pace_closed_q <= balance_spent < offer_cost_less_gain;
    end else begin
      pace_closed_q <= balance_gained[BALANCE_BITS-1];
    end
  end

endmodule
