module fetx_encoder
  import fetx_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  input  logic                              seg_valid,
  output logic                              seg_ready,
  input  logic [CLIENT_BITS-1:0]            seg_client,
  input  logic [511:0]                      seg_data,
  input  logic [5:0]                        seg_empty,
  input  logic [1:0]                        seg_start,
  input  logic [11:0]                       seg_start_pos,
  input  logic [1:0]                        seg_end,
  input  logic [11:0]                       seg_end_pos,
  input  logic [1:0]                        seg_err,
  input  logic                              seg_close,
  input  logic [CHARGE_BITS-1:0]            seg_charge,

  output logic                              word_valid,
  output logic [CLIENT_BITS-1:0]            word_client,
  output logic [WORD_BLOCKS*BLOCK_BITS-1:0] word_blocks,
  output logic [3:0]                        word_count,
  output logic [WORD_BLOCKS-1:0]            word_deletable,
  output logic                              word_last,
  output logic [CHARGE_BITS-1:0]            word_charge
);

  // piece 0 continues the open frame, pieces 1 and 2 follow start 0 and
  // start 1. each piece is the segment rotated so that its bytes land on their
  // output blocks, counted from the first block of the segment. cont fields
  // assume the client is inside a frame, new fields that it is not.

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    logic [CHARGE_BITS-1:0] charge;
    logic                   close;
    logic [1:0]             starts;
    logic [5:0]             start0;
    logic [5:0]             start1;
    logic [1:0]             ends;
    logic [1:0]             err;
    logic [6:0]             cont_bytes0;
    logic [6:0]             cont_bytes1;
    logic [6:0]             cont_bytes2;
    logic                   new_end1;
    logic                   new_end2;
    logic                   new_err1;
    logic [6:0]             new_bytes1;
    logic [6:0]             new_bytes2;
  } split_t;

  typedef struct packed {
    logic [3:0] first1;
    logic [3:0] last1;
    logic [3:0] first2;
    logic [3:0] last2;
    logic [3:0] count;
    logic       two;
    logic [2:0] turn1;
    logic [2:0] turn2;
  } layout_t;

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    logic [CHARGE_BITS-1:0] charge;
    logic                   close;
    logic [1:0]             starts;
    logic [2:0]             start0;
    logic [2:0]             start1;
    logic [1:0]             ends;
    logic [1:0]             err;
    logic [3:0]             cont_blocks0;
    logic [2:0]             cont_rest0;
    logic [2:0]             cont_rest1;
    logic [2:0]             cont_rest2;
    logic                   new_end1;
    logic                   new_end2;
    logic                   new_err1;
    logic [2:0]             new_rest1;
    logic [2:0]             new_rest2;
    layout_t                cont_plain;
    layout_t                cont_bump;
    layout_t                new_plain;
    layout_t                new_error;
  } place_t;

  typedef struct packed {
    logic [CLIENT_BITS-1:0] client;
    logic [CHARGE_BITS-1:0] charge;
    logic                   two;
    logic                   error_block;
    logic [2:0]             exists;
    logic [2:0]             closed;
    logic [2:0]             err;
    logic [2:0]             rest0;
    logic [2:0]             rest1;
    logic [2:0]             rest2;
    logic [3:0]             last0;
    logic [3:0]             first1;
    logic [3:0]             last1;
    logic [3:0]             first2;
    logic [3:0]             last2;
    logic [3:0]             count;
    logic [2:0]             carry;
    logic [5:0]             turn1;
    logic [5:0]             turn2;
    logic                   keep;
    logic [1:0]             keep_piece;
    logic [3:0]             keep_block;
  } shape_t;

  typedef struct packed {
    logic [CLIENT_BITS-1:0]            client;
    logic [CHARGE_BITS-1:0]            charge;
    logic [3:0]                        count;
    logic                              last;
    logic                              merge;
    logic [2:0]                        carry;
    logic                              save;
    logic [2:0]                        save_block;
    logic                              wrap;
    logic [55:0]                       wrap_bytes;
    logic [WORD_BLOCKS-1:0]            term;
    logic [WORD_BLOCKS-1:0]            idle;
    logic [WORD_BLOCKS-1:0]            start;
    logic [WORD_BLOCKS-1:0]            error;
    logic [WORD_BLOCKS-1:0]            deletable;
    logic [WORD_BLOCKS-1:0][2:0]       rest;
  } finish_t;

  // stage valids and the replay of a two-word segment
  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic hold;
  logic pass;

  assign seg_ready = !hold;

  // stage 1: split the segment into pieces
  split_t     split_next;
  split_t     split;
  logic [511:0] data1;
  logic [5:0] last_byte;
  logic [5:0] start0_pos;
  logic [5:0] start1_pos;
  logic [5:0] end0_pos;
  logic [5:0] end1_pos;
  logic       new_end0;
  logic [6:0] end0_bytes1;
  logic [6:0] end1_bytes1;
  logic [6:0] open_bytes1;
  logic [6:0] end1_bytes2;
  logic [6:0] open_bytes2;

  assign last_byte = ~seg_empty;
  assign start0_pos = seg_start_pos[5:0];
  assign start1_pos = seg_start_pos[11:6];
  assign end0_pos = seg_end_pos[5:0];
  assign end1_pos = seg_end_pos[11:6];

  // without a frame to continue, ends before start 0 belong to a damaged frame
  assign new_end0 = seg_end[0] && end0_pos >= start0_pos;

  // frame lengths for every end a piece can stop at, chosen after the subtract
  assign end0_bytes1 = {1'b0, end0_pos} - {1'b0, start0_pos} + 7'd1;
  assign end1_bytes1 = {1'b0, end1_pos} - {1'b0, start0_pos} + 7'd1;
  assign open_bytes1 = {1'b0, last_byte} - {1'b0, start0_pos} + 7'd1;
  assign end1_bytes2 = {1'b0, end1_pos} - {1'b0, start1_pos} + 7'd1;
  assign open_bytes2 = {1'b0, last_byte} - {1'b0, start1_pos} + 7'd1;

  always_comb begin
    split_next.client = seg_client;
    split_next.charge = seg_charge;
    split_next.close = seg_close;
    split_next.starts = seg_start;
    split_next.start0 = start0_pos;
    split_next.start1 = start1_pos;
    split_next.ends = seg_end;
    split_next.err = seg_err;
    split_next.cont_bytes0 = seg_end[0] ? {1'b0, end0_pos} + 7'd1 : {1'b0, last_byte} + 7'd1;
    split_next.cont_bytes1 = seg_end[1] ? end1_bytes1 : open_bytes1;
    split_next.cont_bytes2 = open_bytes2;
    split_next.new_end1 = new_end0 || seg_end[1];
    split_next.new_end2 = new_end0 && seg_end[1];
    split_next.new_err1 = new_end0 ? seg_err[0] : seg_err[1];
    if (new_end0) begin
      split_next.new_bytes1 = end0_bytes1;
    end else begin
      split_next.new_bytes1 = seg_end[1] ? end1_bytes1 : open_bytes1;
    end
    split_next.new_bytes2 = new_end0 && seg_end[1] ? end1_bytes2 : open_bytes2;
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      split <= split_next;
      data1 <= seg_data;
    end
  end

  // stage 2: block positions for the four ways the client context can go
  function automatic layout_t place_pieces(
    input logic [3:0] first1,
    input logic [3:0] rest_last1,
    input logic [3:0] rest_last2,
    input logic [3:0] rest_count,
    input logic [2:0] start0_block,
    input logic [2:0] start1_block
  );
    layout_t layout;
    layout.first1 = first1;
    layout.last1 = first1 + rest_last1;
    layout.first2 = first1 + rest_last1 + 4'd3;
    layout.last2 = first1 + rest_last2;
    layout.count = first1 + rest_count;
    layout.two = layout.count > 4'd8;
    layout.turn1 = start0_block - first1[2:0];
    layout.turn2 = start1_block - layout.first2[2:0];
    return layout;
  endfunction

  place_t       place_next;
  place_t       place;
  logic [511:0] data2;
  logic [CLIENTS-1:0] client2;
  logic [3:0]   cont_last1;
  logic [3:0]   cont_last2;
  logic [3:0]   cont_count;
  logic [3:0]   new_last1;
  logic [3:0]   new_last2;
  logic [3:0]   new_count;

  // offsets from the first data block of piece 1
  assign cont_last1 = split.cont_bytes1[6:3];
  assign cont_last2 = cont_last1 + 4'd3 + split.cont_bytes2[6:3];
  assign new_last1 = split.new_bytes1[6:3];
  assign new_last2 = new_last1 + 4'd3 + split.new_bytes2[6:3];

  always_comb begin
    if (split.starts[1]) begin
      cont_count = cont_last2;
    end else if (split.starts[0]) begin
      cont_count = cont_last1 + {2'b00, split.ends[1], 1'b0};
    end else begin
      cont_count = {2'b00, split.ends[0], 1'b0} - 4'd3;
    end
    if (split.starts[1]) begin
      new_count = new_last2 + {2'b00, split.new_end2, 1'b0};
    end else if (split.starts[0]) begin
      new_count = new_last1 + {2'b00, split.new_end1, 1'b0};
    end else begin
      // no start, so the count is zero against a base of one
      new_count = 4'hF;
    end
  end

  always_comb begin
    place_next.client = split.client;
    place_next.charge = split.charge;
    place_next.close = split.close;
    place_next.starts = split.starts;
    place_next.start0 = split.start0[2:0];
    place_next.start1 = split.start1[2:0];
    place_next.ends = split.ends;
    place_next.err = split.err;
    place_next.cont_blocks0 = split.cont_bytes0[6:3];
    place_next.cont_rest0 = split.cont_bytes0[2:0];
    place_next.cont_rest1 = split.cont_bytes1[2:0];
    place_next.cont_rest2 = split.cont_bytes2[2:0];
    place_next.new_end1 = split.new_end1;
    place_next.new_end2 = split.new_end2;
    place_next.new_err1 = split.new_err1;
    place_next.new_rest1 = split.new_bytes1[2:0];
    place_next.new_rest2 = split.new_bytes2[2:0];
    // piece 0 blocks, then T, I and S0 ahead of piece 1
    place_next.cont_plain = place_pieces(split.cont_bytes0[6:3] + 4'd3, cont_last1, cont_last2,
                                         cont_count, split.start0[5:3], split.start1[5:3]);
    place_next.cont_bump = place_pieces(split.cont_bytes0[6:3] + 4'd4, cont_last1, cont_last2,
                                        cont_count, split.start0[5:3], split.start1[5:3]);
    // S0 only, or E and S0
    place_next.new_plain = place_pieces(4'd1, new_last1, new_last2, new_count,
                                        split.start0[5:3], split.start1[5:3]);
    place_next.new_error = place_pieces(4'd2, new_last1, new_last2, new_count,
                                        split.start0[5:3], split.start1[5:3]);
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      place <= place_next;
      data2 <= data1;
      for (int c = 0; c < CLIENTS; c++) begin
        client2[c] <= split.client == CLIENT_BITS'(c);
      end
    end
  end

  // stage 3: client context, choice of layout and the context update
  logic [CLIENTS-1:0]      in_frame;
  logic [CLIENTS-1:0][2:0] carry_count;
  logic                    frame_now;
  logic [2:0]              carry_now;
  logic                    continues;
  logic                    bump;
  logic [3:0]              carry_sum;
  layout_t                 layout;
  shape_t                  shape_next;
  shape_t                  shape;
  logic [511:0]            data3;
  logic                    frame_after;
  logic [2:0]              carry_after;

  always_comb begin
    frame_now = 1'b0;
    carry_now = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      frame_now |= in_frame[c] && client2[c];
      carry_now |= carry_count[c] & {3{client2[c]}};
    end
  end

  assign continues = frame_now && !place.close;
  assign carry_sum = {1'b0, carry_now} + {1'b0, place.cont_rest0};
  assign bump = carry_sum[3];

  always_comb begin
    if (continues) begin
      layout = bump ? place.cont_bump : place.cont_plain;
    end else begin
      layout = frame_now ? place.new_error : place.new_plain;
    end
  end

  always_comb begin
    shape_next.client = place.client;
    shape_next.charge = place.charge;
    shape_next.two = layout.two;
    shape_next.error_block = frame_now && place.close;
    shape_next.exists = {place.starts[1], place.starts[0], continues};
    shape_next.rest0 = carry_sum[2:0];
    shape_next.last0 = place.cont_blocks0 + {3'b000, bump};
    shape_next.first1 = layout.first1;
    shape_next.last1 = layout.last1;
    shape_next.first2 = layout.first2;
    shape_next.last2 = layout.last2;
    shape_next.count = layout.count;
    shape_next.carry = carry_now;
    shape_next.turn1 = {layout.turn1, place.start0};
    shape_next.turn2 = {layout.turn2, place.start1};
    if (continues) begin
      shape_next.closed = {1'b0, place.ends[1], place.ends[0]};
      shape_next.err = {1'b0, place.err[1], place.err[0]};
      shape_next.rest1 = place.cont_rest1;
      shape_next.rest2 = place.cont_rest2;
    end else begin
      shape_next.closed = {place.new_end2, place.new_end1, 1'b0};
      shape_next.err = {place.err[1], place.new_err1, 1'b0};
      shape_next.rest1 = place.new_rest1;
      shape_next.rest2 = place.new_rest2;
    end
    // the last piece left open keeps its partial block
    if (place.starts[1]) begin
      frame_after = !shape_next.closed[2];
      carry_after = shape_next.rest2;
      shape_next.keep_piece = 2'd2;
      shape_next.keep_block = layout.last2;
    end else if (place.starts[0]) begin
      frame_after = !shape_next.closed[1];
      carry_after = shape_next.rest1;
      shape_next.keep_piece = 2'd1;
      shape_next.keep_block = layout.last1;
    end else begin
      frame_after = continues && !place.ends[0];
      carry_after = carry_sum[2:0];
      shape_next.keep_piece = 2'd0;
      shape_next.keep_block = shape_next.last0;
    end
    shape_next.keep = frame_after;
  end

  // a held segment updates the context when it moves on
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= '0;
      carry_count <= '0;
    end else if (valid2 && !hold) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (client2[c]) begin
          in_frame[c] <= frame_after;
          carry_count[c] <= frame_after ? carry_after : 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      shape <= shape_next;
      data3 <= data2;
    end
  end

  // stage 4: rotate the pieces and name each block of this word
  logic [511:0]        rotated0;
  logic [511:0]        rotated1;
  logic [511:0]        rotated2;
  finish_t             finish_next;
  finish_t             finish;
  logic [511:0]        data4_next;
  logic [511:0]        data4;
  logic [CLIENTS-1:0]  client4;

  fetx_encoder_rotate #(
    .AMOUNT_BITS (3),
    .LEFT        (1'b1)
  ) u_rotate0 (
    .data    (data3),
    .amount  (shape.carry),
    .rotated (rotated0)
  );

  fetx_encoder_rotate #(
    .AMOUNT_BITS (6),
    .LEFT        (1'b0)
  ) u_rotate1 (
    .data    (data3),
    .amount  (shape.turn1),
    .rotated (rotated1)
  );

  fetx_encoder_rotate #(
    .AMOUNT_BITS (6),
    .LEFT        (1'b0)
  ) u_rotate2 (
    .data    (data3),
    .amount  (shape.turn2),
    .rotated (rotated2)
  );

  always_comb begin
    logic [3:0] position;
    logic [3:0] piece_last;
    logic       piece_exists;
    logic       piece_closed;
    logic       piece_err;
    logic [2:0] piece_rest;
    logic       at_last;
    logic       after_last;

    for (int j = 0; j < WORD_BLOCKS; j++) begin
      position = {pass, 3'(j)};

      if (shape.exists[2] && position >= shape.first2) begin
        piece_last = shape.last2;
        piece_exists = 1'b1;
        piece_closed = shape.closed[2];
        piece_err = shape.err[2];
        piece_rest = shape.rest2;
        data4_next[64*j +: 64] = rotated2[64*j +: 64];
      end else if (shape.exists[1] && position >= shape.first1) begin
        piece_last = shape.last1;
        piece_exists = 1'b1;
        piece_closed = shape.closed[1];
        piece_err = shape.err[1];
        piece_rest = shape.rest1;
        data4_next[64*j +: 64] = rotated1[64*j +: 64];
      end else begin
        piece_last = shape.last0;
        piece_exists = shape.exists[0];
        piece_closed = shape.closed[0];
        piece_err = shape.err[0];
        piece_rest = shape.rest0;
        data4_next[64*j +: 64] = rotated0[64*j +: 64];
      end

      at_last = piece_exists && piece_closed && position == piece_last;
      after_last = piece_exists && piece_closed && position == piece_last + 4'd1;

      finish_next.term[j] = at_last && !piece_err;
      finish_next.error[j] = (at_last && piece_err) || (shape.error_block && position == 4'd0);
      finish_next.idle[j] = after_last;
      finish_next.start[j] = (shape.exists[1] && position + 4'd1 == shape.first1)
                          || (shape.exists[2] && position + 4'd1 == shape.first2);
      finish_next.deletable[j] = after_last && !piece_err && piece_rest <= 3'd3;
      finish_next.rest[j] = piece_rest;
    end

    finish_next.client = shape.client;
    finish_next.charge = shape.charge;
    if (pass) begin
      finish_next.count = shape.count - 4'd8;
    end else begin
      finish_next.count = shape.count > 4'd8 ? 4'd8 : shape.count;
    end
    finish_next.last = !shape.two || pass;
    finish_next.merge = shape.exists[0] && !pass;
    finish_next.carry = shape.carry;
    finish_next.save_block = shape.keep_block[2:0];

    // a one-word segment can still leave its partial block at position 8
    if (shape.two) begin
      finish_next.save = shape.keep && shape.keep_block[3] == pass;
      finish_next.wrap = 1'b0;
    end else begin
      finish_next.save = shape.keep;
      finish_next.wrap = shape.keep_block[3];
    end
    case (shape.keep_piece)
      2'd2:    finish_next.wrap_bytes = rotated2[55:0];
      2'd1:    finish_next.wrap_bytes = rotated1[55:0];
      default: finish_next.wrap_bytes = rotated0[55:0];
    endcase
  end

  always_ff @(posedge clk) begin
    finish <= finish_next;
    data4 <= data4_next;
    for (int c = 0; c < CLIENTS; c++) begin
      client4[c] <= shape.client == CLIENT_BITS'(c);
    end
  end

  // stage 5: partial blocks kept between segments, block formats
  logic [CLIENTS-1:0][55:0]          carry_bytes;
  logic [55:0]                       carry_in;
  logic [63:0]                       merged;
  logic [WORD_BLOCKS-1:0][63:0]      payload;
  logic [55:0]                       carry_out;
  logic [WORD_BLOCKS*BLOCK_BITS-1:0] blocks;

  always_comb begin
    carry_in = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      carry_in |= carry_bytes[c] & {56{client4[c]}};
    end
  end

  always_comb begin
    merged = data4[63:0];
    for (int n = 0; n < 7; n++) begin
      if (finish.merge && 3'(n) < finish.carry) begin
        merged[8*n +: 8] = carry_in[8*n +: 8];
      end
    end
    payload[0] = merged;
    for (int j = 1; j < WORD_BLOCKS; j++) begin
      payload[j] = data4[64*j +: 64];
    end
  end

  assign carry_out = finish.wrap ? finish.wrap_bytes : payload[finish.save_block][55:0];

  always_ff @(posedge clk) begin
    if (valid4 && finish.save) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (client4[c]) begin
          carry_bytes[c] <= carry_out;
        end
      end
    end
  end

  for (genvar j = 0; j < WORD_BLOCKS; j++) begin : g_format
    fetx_encoder_format u_format (
      .term       (finish.term[j]),
      .idle       (finish.idle[j]),
      .start      (finish.start[j]),
      .error      (finish.error[j]),
      .term_bytes (finish.rest[j]),
      .data       (payload[j]),
      .block      (blocks[j*BLOCK_BITS +: BLOCK_BITS])
    );
  end

  always_ff @(posedge clk) begin
    word_client <= finish.client;
    word_blocks <= blocks;
    word_count <= finish.count;
    word_deletable <= finish.deletable;
    word_last <= finish.last;
    word_charge <= finish.charge;
  end

  // valids
  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      word_valid <= 1'b0;
      hold <= 1'b0;
      pass <= 1'b0;
    end else begin
      if (!hold) begin
        valid1 <= seg_valid;
        valid2 <= valid1;
        valid3 <= valid2;
      end
      valid4 <= valid3;
      word_valid <= valid4;
      hold <= !hold && valid2 && layout.two;
      pass <= hold;
    end
  end

endmodule
