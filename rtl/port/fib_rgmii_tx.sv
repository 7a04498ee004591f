module fib_rgmii_tx
  import fib_port_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  output logic                     read_enable,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  input  logic [15:0]              read_data,
  input  logic [POINTER_WIDTH-1:0] committed,
  output logic [POINTER_WIDTH-1:0] read_pointer,

  output logic                     rgmii_txc,
  output logic                     rgmii_tx_ctl,
  output logic [3:0]               rgmii_txd,

  output logic [31:0]              tx_frames
);

  localparam int GAP_BYTES = 12;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, GAP} state_t;
  typedef enum logic [2:0] {FETCH_NONE, FETCH_FIRST, FETCH_LENGTH, FETCH_WORD, FETCH_SUM, FETCH_READY} fetch_t;

  state_t                   state;
  fetch_t                   fetch;
  logic [10:0]              length, last_index, penultimate_index, byte_index;
  logic [WORDS_WIDTH:0]     span, next_span;
  logic [POINTER_WIDTH-1:0] frame_end;
  logic [ADDRESS_WIDTH-1:0] next_first, first_address;
  logic [WORDS_WIDTH-1:0]   words_left;
  logic [POINTER_WIDTH-1:0] cursor;
  logic [15:0]              word;
  logic [3:0]               count;
  logic                     available, fetch_idle, start, next_word, more, last_byte;
  logic                     transmit_enable;
  logic [7:0]               transmit_data;

  // a frame committed one cycle late only waits a cycle longer
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)
      available <= 1'b0;
    else
      available <= committed != read_pointer && fetch == FETCH_NONE && fetch_idle;

  assign fetch_idle = state == IDLE || state == GAP;
  assign start      = fetch == FETCH_READY
                      && (state == IDLE || (state == GAP && count == 4'(GAP_BYTES - 1)));

  // the queue returns a word two cycles after its address, so the header and the
  // first word are fetched during the gap, and each later word is asked for on the
  // sfd or an odd byte, two bytes before it is needed. next_word and last_byte are
  // decided a cycle ahead, so that the read enable and the frame end each come
  // straight from a flip-flop
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (next_word != (more && ((state == PREAMBLE && count == 4'd7) || (state == DATA && byte_index[0]))))
      $fatal(1, "%m: next_word decided ahead differs from the byte count");
    if (state == DATA && last_byte != (byte_index == last_index))
      $fatal(1, "%m: last_byte decided ahead differs from the byte count");
  end
`endif

  // address from the fetch step only
  always_comb
    case (fetch)
      FETCH_NONE:  read_address = read_pointer[ADDRESS_WIDTH-1:0];
      FETCH_FIRST: read_address = first_address;
      default:     read_address = cursor[ADDRESS_WIDTH-1:0];
    endcase

  assign read_enable = (fetch_idle && fetch == FETCH_NONE && available)
                       || (fetch_idle && fetch == FETCH_FIRST) || next_word;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      state           <= IDLE;
      fetch           <= FETCH_NONE;
      length          <= '0;
      last_index      <= '0;
      span            <= '0;
      next_span       <= '0;
      penultimate_index <= '0;
      last_byte       <= 1'b0;
      next_word       <= 1'b0;
      frame_end       <= '0;
      next_first      <= '0;
      first_address   <= ADDRESS_WIDTH'(1);
      byte_index      <= '0;
      words_left      <= '0;
      more            <= 1'b0;
      cursor          <= '0;
      word            <= '0;
      count           <= '0;
      read_pointer    <= '0;
      transmit_enable <= 1'b0;
      transmit_data   <= '0;
    end else begin
      if (fetch_idle)
        case (fetch)
          FETCH_NONE:
            if (available)
              fetch <= FETCH_FIRST;
          FETCH_FIRST:
            fetch <= FETCH_LENGTH;
          FETCH_LENGTH: begin
            length <= read_data[10:0];
            fetch  <= FETCH_WORD;
          end
          // span covers the length word and the data words
          FETCH_WORD: begin
            word       <= read_data;
            last_index <= length - 11'd1;
            penultimate_index <= length - 11'd2;
            span       <= (WORDS_WIDTH + 1)'((12'(length) + 12'd3) >> 1);
            next_span  <= (WORDS_WIDTH + 1)'((12'(length) + 12'd5) >> 1);
            words_left <= WORDS_WIDTH'((length - 11'd1) >> 1);
            more       <= length > 11'd2;
            cursor     <= read_pointer + POINTER_WIDTH'(2);
            fetch      <= FETCH_SUM;
          end
          FETCH_SUM: begin
            frame_end  <= read_pointer + POINTER_WIDTH'(span);
            next_first <= ADDRESS_WIDTH'(read_pointer + POINTER_WIDTH'(next_span));
            fetch      <= FETCH_READY;
          end
          default: ;
        endcase

      if (next_word) begin
        cursor     <= cursor + 1'b1;
        words_left <= words_left - 1'b1;
        more       <= words_left != WORDS_WIDTH'(1);
      end

      next_word <= more && ((state == PREAMBLE && count == 4'd6) || (state == DATA && !byte_index[0] && !last_byte));

      case (state)
        IDLE: begin
          transmit_enable <= 1'b0;
          if (start) begin
            count <= '0;
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          transmit_enable <= 1'b1;
          transmit_data   <= count == 4'd7 ? 8'hD5 : 8'h55;
          count           <= count + 1'b1;
          if (count == 4'd7) begin
            byte_index <= '0;
            last_byte  <= last_index == '0;
            state      <= DATA;
          end
        end

        DATA: begin
          transmit_enable <= 1'b1;
          transmit_data   <= byte_index[0] ? word[15:8] : word[7:0];
          byte_index      <= byte_index + 1'b1;
          last_byte       <= byte_index == penultimate_index;
          if (byte_index[0])
            word <= read_data;
          if (last_byte) begin
            read_pointer  <= frame_end;
            first_address <= next_first;
            fetch        <= FETCH_NONE;
            count        <= '0;
            state        <= GAP;
          end
        end

        GAP: begin
          transmit_enable <= 1'b0;
          count           <= count + 1'b1;
          if (start) begin
            count <= '0;
            state <= PREAMBLE;
          end else if (count == 4'(GAP_BYTES - 1)) begin
            state <= IDLE;
          end
        end

        default:
          state <= IDLE;
      endcase
    end

  // frames counted from a registered event, away from the frame end logic,
  // because the placer draws the counter toward the core-domain snapshot
  logic frame_sent;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      frame_sent <= 1'b0;
      tx_frames  <= '0;
    end else begin
      frame_sent <= state == DATA && last_byte;
      if (frame_sent)
        tx_frames <= tx_frames + 1'b1;
    end

  // ddr output, low nibble and tx_en on the rising edge. txc leaves with the
  // data edges, the phy's own transmit delay centres it
  fib_ddr_output #(.WIDTH(6)) drive (
    .clk       (clk),
    .data_rise ({1'b1, transmit_enable, transmit_data[3:0]}),
    .data_fall ({1'b0, transmit_enable, transmit_data[7:4]}),
    .pad       ({rgmii_txc, rgmii_tx_ctl, rgmii_txd})
  );

endmodule
