// STS-48c pointer interpreter

module ptr_interp (
  input  logic        line_clk,
  input  logic        line_rst_n,
  input  logic [31:0] clear_word,
  input  logic [3:0]  clear_row,
  input  logic [10:0] clear_col,
  input  logic        clear_in_frame,
  input  logic        pattern_ok,
  output logic [31:0] path_word,
  output logic        path_spe,
  output logic        path_j1,
  output logic        path_ok,
  output logic        path_restart,
  output logic [9:0]  pointer_value,
  output logic        lop,
  output logic        ais,
  output logic        ndf_event,
  output logic        inc_event,
  output logic        dec_event
);

  localparam logic [9:0] LAST_OFFSET = 10'd782;

  typedef enum logic [1:0] {
    NORM,
    LOP,
    AIS
  } pointer_state_t;

  pointer_state_t state;

  logic [7:0]  h1_byte;
  logic [15:0] pointer_word;
  logic        pointer_strobe;
  logic [3:0]  h1_concat_byte;
  logic [2:0]  h2_concat_byte;
  logic        h1_concat_word;
  logic        h2_concat_word;
  logic [3:0]  h1_concat_words;
  logic        pointer_concat;
  logic [3:0]  ndf_bits;
  logic [9:0]  received_value;
  logic [9:0]  value_difference;
  logic [2:0]  inverted_i;
  logic [2:0]  inverted_d;
  logic        ndf_enabled;
  logic        ndf_disabled;
  logic        in_range;
  logic        adjust_allowed;
  logic        is_ais;
  logic        is_norm;
  logic        is_ndf;
  logic        is_inc;
  logic        is_dec;
  logic        is_new;
  logic        class_strobe;
  logic        class_ais;
  logic        class_norm;
  logic        class_ndf;
  logic        class_inc;
  logic        class_dec;
  logic        class_new;
  logic [9:0]  class_value;
  logic [3:0]  invalid_count;
  logic [3:0]  ndf_count;
  logic [1:0]  ais_count;
  logic [1:0]  new_count;
  logic [9:0]  new_value;
  logic [1:0]  adjust_age;
  logic        justify_inc;
  logic        justify_dec;
  logic        j1_in_h3;
  logic        same_new;
  logic        payload_area;
  logic        positive_stuff;
  logic        h3_data;
  logic [9:0]  offset_next;
  logic [3:0]  unit_word_next;
  logic [9:0]  offset_label;
  logic [3:0]  unit_word_label;
  logic        spe_word;
  logic        j1_word;

  // Match the concatenation indication
  // A word still passes with one errored byte. The first byte of word 0 is H1
  // itself and always passes.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      h1_concat_byte[b] = ((clear_word[8*b +: 8] & 8'hF3) == 8'h93) || (clear_word[8*b +: 8] == 8'hFF);
    end
    for (int b = 0; b < 3; b++) begin
      h2_concat_byte[b] = (clear_word[8*b +: 8] == 8'hFF);
    end
  end

  assign h1_concat_word = ($countones({h1_concat_byte[3] || (clear_col == 11'd0), h1_concat_byte[2:0]}) >= 3);
  assign h2_concat_word = ($countones(h2_concat_byte) >= 2);

  // Count the H1 words that carry it
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      h1_concat_words <= '0;
    end else if (clear_row == 4'd3 && clear_col < 11'd12) begin
      h1_concat_words <= ((clear_col == 11'd0) ? 4'd0 : h1_concat_words) + {3'd0, h1_concat_word};
    end
  end

  // Capture the first H1 and H2 bytes. Skip the pointer of a frame whose
  // framing pattern failed, because after a bit slip it is noise that could
  // pass for a new data flag. Trust them only beside the concatenation
  // indication too, because a line clock that stops and returns at another
  // bit offset and phase turns the rest of a frame with a good pattern into
  // noise.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      h1_byte        <= '0;
      pointer_word   <= '0;
      pointer_strobe <= 1'b0;
      pointer_concat <= 1'b0;
    end else begin
      pointer_strobe <= 1'b0;
      if (clear_row == 4'd3 && clear_col == 11'd0) begin
        h1_byte <= clear_word[31:24];
      end
      if (clear_row == 4'd3 && clear_col == 11'd12) begin
        pointer_word   <= {h1_byte, clear_word[31:24]};
        pointer_strobe <= clear_in_frame && pattern_ok;
        pointer_concat <= h2_concat_word && (h1_concat_words >= 4'd9);
      end
    end
  end

  // Classify the pointer against the active offset
  assign ndf_bits         = pointer_word[15:12];
  assign received_value   = pointer_word[9:0];
  assign value_difference = received_value ^ pointer_value;
  assign inverted_i       = 3'($countones({value_difference[9], value_difference[7], value_difference[5], value_difference[3], value_difference[1]}));
  assign inverted_d       = 3'($countones({value_difference[8], value_difference[6], value_difference[4], value_difference[2], value_difference[0]}));
  assign ndf_enabled      = ($countones(ndf_bits ^ 4'b0110) >= 3);
  assign ndf_disabled     = ($countones(ndf_bits ^ 4'b1001) >= 3);
  assign in_range         = (received_value <= LAST_OFFSET);
  assign adjust_allowed   = (adjust_age == 2'd3);

  // A pointer without the concatenation indication counts as invalid
  assign is_ais  = pointer_concat && (pointer_word == 16'hFFFF);
  assign is_norm = pointer_concat && !is_ais && ndf_disabled && (state == NORM) && (value_difference == 10'd0);
  assign is_inc  = pointer_concat && !is_ais && ndf_disabled && (state == NORM) && adjust_allowed && (inverted_i >= 3'd3) && (inverted_d < 3'd3);
  assign is_dec  = pointer_concat && !is_ais && ndf_disabled && (state == NORM) && adjust_allowed && (inverted_d >= 3'd3) && (inverted_i < 3'd3);
  assign is_ndf  = pointer_concat && !is_ais && ndf_enabled && in_range;
  assign is_new  = pointer_concat && !is_ais && ndf_disabled && in_range && !is_norm && !is_inc && !is_dec;

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      class_strobe <= 1'b0;
      class_ais    <= 1'b0;
      class_norm   <= 1'b0;
      class_ndf    <= 1'b0;
      class_inc    <= 1'b0;
      class_dec    <= 1'b0;
      class_new    <= 1'b0;
      class_value  <= '0;
    end else begin
      class_strobe <= pointer_strobe;
      if (pointer_strobe) begin
        class_ais   <= is_ais;
        class_norm  <= is_norm;
        class_ndf   <= is_ndf;
        class_inc   <= is_inc;
        class_dec   <= is_dec;
        class_new   <= is_new;
        class_value <= received_value;
      end
    end
  end

  assign same_new = (new_count != 2'd0) && (class_value == new_value);

  // Run the pointer state machine once a frame. A new pointer also counts
  // as an invalid one, as G.783 defines it.
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      state         <= LOP;
      pointer_value <= '0;
      invalid_count <= '0;
      ndf_count     <= '0;
      ais_count     <= '0;
      new_count     <= '0;
      new_value     <= '0;
      adjust_age    <= 2'd3;
      justify_inc   <= 1'b0;
      justify_dec   <= 1'b0;
      j1_in_h3      <= 1'b0;
      path_restart  <= 1'b0;
      ndf_event     <= 1'b0;
      inc_event     <= 1'b0;
      dec_event     <= 1'b0;
    end else begin
      path_restart <= 1'b0;
      ndf_event    <= 1'b0;
      inc_event    <= 1'b0;
      dec_event    <= 1'b0;

      if (clear_row == 4'd3 && clear_col == 11'd0) begin
        justify_inc <= 1'b0;
        justify_dec <= 1'b0;
        j1_in_h3    <= 1'b0;
      end

      if (class_strobe) begin
        invalid_count <= (class_new || !(class_norm || class_ndf || class_ais || class_inc || class_dec)) ? invalid_count + 4'd1 : 4'd0;
        ndf_count     <= class_ndf ? ndf_count + 4'd1 : 4'd0;
        ais_count     <= (class_ais && ais_count != 2'd3) ? ais_count + 2'd1 : (class_ais ? ais_count : 2'd0);
        new_count     <= class_new ? (same_new ? new_count + 2'd1 : 2'd1) : 2'd0;
        new_value     <= class_value;

        if (class_ndf || class_inc || class_dec) begin
          adjust_age <= '0;
        end else if (adjust_age != 2'd3) begin
          adjust_age <= adjust_age + 2'd1;
        end

        case (state)
          NORM: begin
            if (class_inc) begin
              pointer_value <= (pointer_value == LAST_OFFSET) ? 10'd0 : pointer_value + 10'd1;
              justify_inc   <= 1'b1;
              inc_event     <= 1'b1;
            end else if (class_dec) begin
              pointer_value <= (pointer_value == 10'd0) ? LAST_OFFSET : pointer_value - 10'd1;
              justify_dec   <= 1'b1;
              j1_in_h3      <= (pointer_value == 10'd0);
              dec_event     <= 1'b1;
            end else if (class_ndf) begin
              pointer_value <= class_value;
              ndf_event     <= 1'b1;
              path_restart  <= 1'b1;
              if (ndf_count == 4'd7) begin
                state <= LOP;
              end
            end else if (class_ais) begin
              if (ais_count == 2'd2) begin
                state <= AIS;
              end
            end else if (class_new && same_new && new_count == 2'd2) begin
              pointer_value <= class_value;
              path_restart  <= 1'b1;
            end else if (!class_norm && invalid_count == 4'd7) begin
              state <= LOP;
            end
          end
          LOP: begin
            if (class_ais) begin
              if (ais_count == 2'd2) begin
                state <= AIS;
              end
            end else if (class_new && same_new && new_count == 2'd2) begin
              state         <= NORM;
              pointer_value <= class_value;
              path_restart  <= 1'b1;
            end
          end
          default: begin
            if (class_ndf) begin
              state         <= NORM;
              pointer_value <= class_value;
              ndf_event     <= 1'b1;
              path_restart  <= 1'b1;
            end else if (class_new && same_new && new_count == 2'd2) begin
              state         <= NORM;
              pointer_value <= class_value;
              path_restart  <= 1'b1;
            end else if (!class_ais && invalid_count == 4'd7) begin
              state <= LOP;
            end
          end
        endcase
      end
    end
  end

  assign lop = (state == LOP);
  assign ais = (state == AIS);

  // Locate SPE words and J1 in the payload area
  assign payload_area   = (clear_col >= 11'd36);
  assign positive_stuff = justify_inc && (clear_row == 4'd3) && (clear_col >= 11'd36) && (clear_col < 11'd48);
  assign h3_data        = justify_dec && (clear_row == 4'd3) && (clear_col >= 11'd24) && (clear_col < 11'd36);
  assign spe_word       = (payload_area && !positive_stuff) || h3_data;

  always_comb begin
    if (clear_row == 4'd3 && clear_col == 11'd36) begin
      offset_label    = '0;
      unit_word_label = '0;
    end else begin
      offset_label    = offset_next;
      unit_word_label = unit_word_next;
    end
  end

  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      offset_next    <= '0;
      unit_word_next <= '0;
    end else if (payload_area) begin
      if (unit_word_label == 4'd11) begin
        unit_word_next <= '0;
        offset_next    <= offset_label + 10'd1;
      end else begin
        unit_word_next <= unit_word_label + 4'd1;
        offset_next    <= offset_label;
      end
    end
  end

  assign j1_word = (payload_area && !positive_stuff && (offset_label == pointer_value) && (unit_word_label == 4'd0))
                || (h3_data && j1_in_h3 && (clear_col == 11'd24));

  // Register the word with its marks
  always_ff @(posedge line_clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      path_word <= '0;
      path_spe  <= 1'b0;
      path_j1   <= 1'b0;
      path_ok   <= 1'b0;
    end else begin
      path_word <= clear_word;
      path_spe  <= spe_word;
      path_j1   <= j1_word;
      path_ok   <= clear_in_frame && (state == NORM);
    end
  end

endmodule
