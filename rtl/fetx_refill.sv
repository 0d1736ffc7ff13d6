module fetx_refill
  import fetx_pkg::*;
(
  input  logic                                  ref_clk,
  input  logic                                  reset,
  output logic                                  ref_active,

  input  logic [CLIENTS*7-1:0]                  region_base,
  input  logic [CLIENTS*REGION_UNIT_BITS-1:0]   region_size,
  input  logic [CLIENTS*FILL_BITS-1:0]          region_fill,
  input  logic                                  client_clear_valid,
  input  logic [CLIENT_BITS-1:0]                client_clear_client,

  input  logic [CLIENTS-1:0][3:0]               distance,
  input  logic [CLIENTS-1:0]                    fill_nonzero,
  input  logic [CLIENTS-1:0]                    fill_mask,
  input  logic [CLIENTS-1:0]                    deferred,
  output logic [CLIENTS-1:0]                    background,

  input  logic [WALK_WIDTH-1:0][CLIENTS-1:0]    group_hit,
  input  logic                                  reserve_any,
  input  logic [WALK_WIDTH-1:0]                 winner,
  input  logic                                  select_valid,
  input  logic [CLIENTS-1:0]                    select_client,
  input  logic [3:0]                            select_count,
  input  logic [CLIENT_BITS-1:0]                select_number,

  output logic                                  fetch_valid,
  output logic [CLIENT_BITS-1:0]                fetch_client,
  output logic [3:0]                            fetch_count,

  output logic [BANKS-1:0]                      bank_rd_en,
  output logic [BANKS*BANK_ROW_BITS-1:0]        bank_rd_row,

  output logic                                  write_valid,
  output logic [CLIENTS-1:0]                    write_client,
  output logic [BANKS-1:0]                      write_lane
);

  localparam int BASE_BITS = 7;
  localparam int LOW_BITS = 3;

  // fetch pointer F of each client, kept as the bank rows of its next two
  // block rows and the lane of F
  logic [CLIENTS-1:0][BANK_ROW_BITS-1:0]    row_first;
  logic [CLIENTS-1:0][BANK_ROW_BITS-1:0]    row_second;
  logic [CLIENTS-1:0][LOW_BITS-1:0]         fetch_low;

  // request presented to the banks and the region, selected last cycle
  logic                                     request_valid;
  logic [CLIENTS-1:0]                       request_client;
  logic [CLIENT_BITS-1:0]                   request_number;
  logic [3:0]                               request_count;
  logic [BANKS-1:0]                         request_span;
  logic [BANK_ROW_BITS-1:0]                 request_first;
  logic [BANK_ROW_BITS-1:0]                 request_second;
  logic [LOW_BITS-1:0]                      request_low;

  // F of the requesting client after its fetch
  logic [BASE_BITS-1:0]                     base;
  logic [REGION_UNIT_BITS-1:0]              size;
  logic [LOW_BITS:0]                        low_up;
  logic [BANK_ROW_BITS:0]                   second_up;
  logic [BANK_ROW_BITS:0]                   region_top;
  logic [BANK_ROW_BITS-1:0]                 third;
  logic [BANK_ROW_BITS-1:0]                 advanced_first;
  logic [BANK_ROW_BITS-1:0]                 advanced_second;

  // the selected client's F, read through the reserving position
  logic [WALK_WIDTH-1:0][BANK_ROW_BITS-1:0] position_first;
  logic [WALK_WIDTH-1:0][BANK_ROW_BITS-1:0] position_second;
  logic [WALK_WIDTH-1:0][LOW_BITS-1:0]      position_low;
  logic [WALK_WIDTH-1:0]                    position_again;
  logic [BANK_ROW_BITS-1:0]                 chosen_first;
  logic [BANK_ROW_BITS-1:0]                 chosen_second;
  logic [LOW_BITS-1:0]                      chosen_low;
  logic                                     chosen_again;
  logic [CLIENTS-1:0]                       last_served;

  // round robin
  logic [CLIENTS-1:0]                       eligible;
  logic [CLIENTS-1:0]                       empty_queue;
  logic [CLIENTS-1:0]                       urgent_empty;
  logic [CLIENTS-1:0]                       urgent;
  logic [CLIENTS-1:0]                       after_last;
  logic [CLIENTS-1:0]                       pick;
  logic [CLIENTS-1:0]                       prepick;

  function automatic logic [CLIENTS-1:0] lowest(input logic [CLIENTS-1:0] request);
    logic [CLIENTS-1:0] below;
    for (int c = 0; c < CLIENTS; c++)
      below[c] = |(request & ((CLIENTS'(1) << c) - CLIENTS'(1)));
    return request & ~below;
  endfunction

  function automatic logic [CLIENTS-1:0] round_robin(input logic [CLIENTS-1:0] request, input logic [CLIENTS-1:0] after);
    if (|(request & after))
      return lowest(request & after);
    else
      return lowest(request);
  endfunction

  // background pick, one cycle ahead
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      eligible[c] = fill_nonzero[c] && !fill_mask[c] && distance[c] < 4'd8;
      empty_queue[c] = eligible[c] && distance[c] == '0;
      after_last[c] = |(last_served & ((CLIENTS'(1) << c) - CLIENTS'(1)));
    end
  end

  // clients waiting to start a frame come last, since their blocks are not
  // decided before more of the frame is written
  assign urgent_empty = empty_queue & ~deferred;
  assign urgent = eligible & ~deferred;

  always_comb begin
    if (|urgent_empty)
      pick = round_robin(urgent_empty, after_last);
    else if (|urgent)
      pick = round_robin(urgent, after_last);
    else if (|empty_queue)
      pick = round_robin(empty_queue, after_last);
    else
      pick = round_robin(eligible, after_last);
  end

  always_ff @(posedge ref_clk) begin
    if (reset)
      prepick <= '0;
    else
      prepick <= pick;
  end

  assign background = prepick & eligible;

  // F of the selected client; a client requested again straight away takes
  // F as advanced by the request now presented
  always_comb begin
    for (int j = 0; j < WALK_WIDTH; j++) begin
      position_first[j] = '0;
      position_second[j] = '0;
      position_low[j] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        position_first[j] = position_first[j] | ({BANK_ROW_BITS{group_hit[j][c]}} & row_first[c]);
        position_second[j] = position_second[j] | ({BANK_ROW_BITS{group_hit[j][c]}} & row_second[c]);
        position_low[j] = position_low[j] | ({LOW_BITS{group_hit[j][c]}} & fetch_low[c]);
      end
      position_again[j] = request_valid && |(group_hit[j] & request_client);
    end
  end

  always_comb begin
    chosen_first = '0;
    chosen_second = '0;
    chosen_low = '0;
    chosen_again = 1'b0;
    if (reserve_any) begin
      for (int j = 0; j < WALK_WIDTH; j++) begin
        chosen_first = chosen_first | ({BANK_ROW_BITS{winner[j]}} & position_first[j]);
        chosen_second = chosen_second | ({BANK_ROW_BITS{winner[j]}} & position_second[j]);
        chosen_low = chosen_low | ({LOW_BITS{winner[j]}} & position_low[j]);
        chosen_again = chosen_again | (winner[j] && position_again[j]);
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        chosen_first = chosen_first | ({BANK_ROW_BITS{background[c]}} & row_first[c]);
        chosen_second = chosen_second | ({BANK_ROW_BITS{background[c]}} & row_second[c]);
        chosen_low = chosen_low | ({LOW_BITS{background[c]}} & fetch_low[c]);
      end
      chosen_again = request_valid && |(background & request_client);
    end
  end

  // request
  always_ff @(posedge ref_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_client <= '0;
      last_served <= '0;
    end else begin
      request_valid <= select_valid;
      request_client <= select_client;
      if (request_valid)
        last_served <= request_client;
    end
  end

  // loaded every cycle, which keeps the late selection off the enables
  always_ff @(posedge ref_clk) begin
    request_number <= select_number;
    request_count <= select_count;
    request_first <= chosen_again ? advanced_first : chosen_first;
    request_second <= chosen_again ? advanced_second : chosen_second;
    request_low <= chosen_again ? low_up[LOW_BITS-1:0] : chosen_low;
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++)
      request_span[k] = request_count > 4'(k);
  end

  assign fetch_valid = request_valid;
  assign fetch_client = request_number;
  assign fetch_count = request_count;

  // banks below the start lane read the second row
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [LOW_BITS-1:0] place;
      place = LOW_BITS'(b) - request_low;
      bank_rd_en[b] = request_valid && request_span[place];
      bank_rd_row[b*BANK_ROW_BITS +: BANK_ROW_BITS] = LOW_BITS'(b) < request_low ? request_second : request_first;
    end
  end

  // advance F by the request, the rows move by one at most and wrap at the region end
  always_comb begin
    base = '0;
    size = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      base = base | ({BASE_BITS{request_client[c]}} & region_base[c*BASE_BITS +: BASE_BITS]);
      size = size | ({REGION_UNIT_BITS{request_client[c]}} & region_size[c*REGION_UNIT_BITS +: REGION_UNIT_BITS]);
    end
  end

  assign low_up = {1'b0, request_low} + request_count;
  assign second_up = {1'b0, request_second} + 1'b1;
  assign region_top = {1'b0, base, 1'b0} + {size, 1'b0};
  assign third = second_up == region_top ? {base, 1'b0} : second_up[BANK_ROW_BITS-1:0];
  assign advanced_first = low_up[LOW_BITS] ? request_second : request_first;
  assign advanced_second = low_up[LOW_BITS] ? third : request_second;

  always_ff @(posedge ref_clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (reset || (client_clear_valid && client_clear_client == CLIENT_BITS'(c))) begin
        row_first[c] <= {region_base[c*BASE_BITS +: BASE_BITS], 1'b0};
        row_second[c] <= {region_base[c*BASE_BITS +: BASE_BITS], 1'b1};
        fetch_low[c] <= '0;
      end else if (request_valid && request_client[c]) begin
        row_first[c] <= advanced_first;
        row_second[c] <= advanced_second;
        fetch_low[c] <= low_up[LOW_BITS-1:0];
      end
    end
  end

  // queue write, the cycle after the banks see the addresses
  always_ff @(posedge ref_clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= request_valid;
  end

  always_ff @(posedge ref_clk) begin
    if (request_valid) begin
      write_client <= request_client;
      write_lane <= bank_rd_en;
    end
  end

  assign ref_active = region_fill != '0 || request_valid || write_valid || client_clear_valid;

endmodule
