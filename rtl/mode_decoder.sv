// Mode and run-length code decoder of a decode lane
//
// We turn one codeword per cycle into a token for the change engine, running
// ahead of it with our own colour and code context, and the horizontal prefix
// goes with the first run code. Only the engine sees a line end, so it
// restarts us at the line's last token offset, and we drop every younger token
// and go on from there in white. The band ends with EOFB, a bad code or the
// length limit, and the end-of-band token carries the status.
module mode_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        stream_last,
  input  logic [1:0]  stream_pad,
  input  logic [1:0]  stream_plane,
  input  logic [5:0]  stream_band,
  output logic        stream_ready,
  output logic        stream_skip,

  output logic        token_valid,
  input  logic        token_ready,
  output logic [2:0]  token_kind,
  output logic [2:0]  token_delta,
  output logic [11:0] token_run,
  output logic        token_run_final,
  output logic        token_run_second,
  output logic [1:0]  token_status,
  output logic [23:0] token_next_offset,

  input  logic        restart,
  input  logic [23:0] restart_offset,

  output logic        band_active,
  output logic [1:0]  band_plane,
  output logic [5:0]  band_number
);

  localparam logic [2:0] KIND_VERTICAL = 3'd0;
  localparam logic [2:0] KIND_PASS = 3'd1;
  localparam logic [2:0] KIND_RUN = 3'd2;
  localparam logic [2:0] KIND_END = 3'd3;

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_CODE = 2'd1;
  localparam logic [1:0] STATUS_EOFB = 2'd2;
  localparam logic [1:0] STATUS_LENGTH = 2'd3;

  localparam logic [1:0] CONTEXT_MODE = 2'd0;
  localparam logic [1:0] CONTEXT_FIRST = 2'd1;
  localparam logic [1:0] CONTEXT_SECOND = 2'd2;

  localparam logic [1:0] STOP_CODE = 2'd0;
  localparam logic [1:0] STOP_OUT = 2'd1;
  localparam logic [1:0] STOP_EOFB = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STOPPED,
    ENDING,
    SKIP
  } band_state_t;

  // Run code table, indexed by colour and the next 13 bits. The result is
  // {terminating, value}, where value is the run for a terminating code and
  // the run divided by 64 for a makeup code.
  function automatic logic [6:0] run_code(input logic [13:0] key);
    logic [6:0] code;
    code = 7'd0;
    casez (key)
      // white terminating
      {1'b0, 13'b00110101?????}: code = {1'b1, 6'd0};
      {1'b0, 13'b000111???????}: code = {1'b1, 6'd1};
      {1'b0, 13'b0111?????????}: code = {1'b1, 6'd2};
      {1'b0, 13'b1000?????????}: code = {1'b1, 6'd3};
      {1'b0, 13'b1011?????????}: code = {1'b1, 6'd4};
      {1'b0, 13'b1100?????????}: code = {1'b1, 6'd5};
      {1'b0, 13'b1110?????????}: code = {1'b1, 6'd6};
      {1'b0, 13'b1111?????????}: code = {1'b1, 6'd7};
      {1'b0, 13'b10011????????}: code = {1'b1, 6'd8};
      {1'b0, 13'b10100????????}: code = {1'b1, 6'd9};
      {1'b0, 13'b00111????????}: code = {1'b1, 6'd10};
      {1'b0, 13'b01000????????}: code = {1'b1, 6'd11};
      {1'b0, 13'b001000???????}: code = {1'b1, 6'd12};
      {1'b0, 13'b000011???????}: code = {1'b1, 6'd13};
      {1'b0, 13'b110100???????}: code = {1'b1, 6'd14};
      {1'b0, 13'b110101???????}: code = {1'b1, 6'd15};
      {1'b0, 13'b101010???????}: code = {1'b1, 6'd16};
      {1'b0, 13'b101011???????}: code = {1'b1, 6'd17};
      {1'b0, 13'b0100111??????}: code = {1'b1, 6'd18};
      {1'b0, 13'b0001100??????}: code = {1'b1, 6'd19};
      {1'b0, 13'b0001000??????}: code = {1'b1, 6'd20};
      {1'b0, 13'b0010111??????}: code = {1'b1, 6'd21};
      {1'b0, 13'b0000011??????}: code = {1'b1, 6'd22};
      {1'b0, 13'b0000100??????}: code = {1'b1, 6'd23};
      {1'b0, 13'b0101000??????}: code = {1'b1, 6'd24};
      {1'b0, 13'b0101011??????}: code = {1'b1, 6'd25};
      {1'b0, 13'b0010011??????}: code = {1'b1, 6'd26};
      {1'b0, 13'b0100100??????}: code = {1'b1, 6'd27};
      {1'b0, 13'b0011000??????}: code = {1'b1, 6'd28};
      {1'b0, 13'b00000010?????}: code = {1'b1, 6'd29};
      {1'b0, 13'b00000011?????}: code = {1'b1, 6'd30};
      {1'b0, 13'b00011010?????}: code = {1'b1, 6'd31};
      {1'b0, 13'b00011011?????}: code = {1'b1, 6'd32};
      {1'b0, 13'b00010010?????}: code = {1'b1, 6'd33};
      {1'b0, 13'b00010011?????}: code = {1'b1, 6'd34};
      {1'b0, 13'b00010100?????}: code = {1'b1, 6'd35};
      {1'b0, 13'b00010101?????}: code = {1'b1, 6'd36};
      {1'b0, 13'b00010110?????}: code = {1'b1, 6'd37};
      {1'b0, 13'b00010111?????}: code = {1'b1, 6'd38};
      {1'b0, 13'b00101000?????}: code = {1'b1, 6'd39};
      {1'b0, 13'b00101001?????}: code = {1'b1, 6'd40};
      {1'b0, 13'b00101010?????}: code = {1'b1, 6'd41};
      {1'b0, 13'b00101011?????}: code = {1'b1, 6'd42};
      {1'b0, 13'b00101100?????}: code = {1'b1, 6'd43};
      {1'b0, 13'b00101101?????}: code = {1'b1, 6'd44};
      {1'b0, 13'b00000100?????}: code = {1'b1, 6'd45};
      {1'b0, 13'b00000101?????}: code = {1'b1, 6'd46};
      {1'b0, 13'b00001010?????}: code = {1'b1, 6'd47};
      {1'b0, 13'b00001011?????}: code = {1'b1, 6'd48};
      {1'b0, 13'b01010010?????}: code = {1'b1, 6'd49};
      {1'b0, 13'b01010011?????}: code = {1'b1, 6'd50};
      {1'b0, 13'b01010100?????}: code = {1'b1, 6'd51};
      {1'b0, 13'b01010101?????}: code = {1'b1, 6'd52};
      {1'b0, 13'b00100100?????}: code = {1'b1, 6'd53};
      {1'b0, 13'b00100101?????}: code = {1'b1, 6'd54};
      {1'b0, 13'b01011000?????}: code = {1'b1, 6'd55};
      {1'b0, 13'b01011001?????}: code = {1'b1, 6'd56};
      {1'b0, 13'b01011010?????}: code = {1'b1, 6'd57};
      {1'b0, 13'b01011011?????}: code = {1'b1, 6'd58};
      {1'b0, 13'b01001010?????}: code = {1'b1, 6'd59};
      {1'b0, 13'b01001011?????}: code = {1'b1, 6'd60};
      {1'b0, 13'b00110010?????}: code = {1'b1, 6'd61};
      {1'b0, 13'b00110011?????}: code = {1'b1, 6'd62};
      {1'b0, 13'b00110100?????}: code = {1'b1, 6'd63};
      // white makeup
      {1'b0, 13'b11011????????}: code = {1'b0, 6'd1};
      {1'b0, 13'b10010????????}: code = {1'b0, 6'd2};
      {1'b0, 13'b010111???????}: code = {1'b0, 6'd3};
      {1'b0, 13'b0110111??????}: code = {1'b0, 6'd4};
      {1'b0, 13'b00110110?????}: code = {1'b0, 6'd5};
      {1'b0, 13'b00110111?????}: code = {1'b0, 6'd6};
      {1'b0, 13'b01100100?????}: code = {1'b0, 6'd7};
      {1'b0, 13'b01100101?????}: code = {1'b0, 6'd8};
      {1'b0, 13'b01101000?????}: code = {1'b0, 6'd9};
      {1'b0, 13'b01100111?????}: code = {1'b0, 6'd10};
      {1'b0, 13'b011001100????}: code = {1'b0, 6'd11};
      {1'b0, 13'b011001101????}: code = {1'b0, 6'd12};
      {1'b0, 13'b011010010????}: code = {1'b0, 6'd13};
      {1'b0, 13'b011010011????}: code = {1'b0, 6'd14};
      {1'b0, 13'b011010100????}: code = {1'b0, 6'd15};
      {1'b0, 13'b011010101????}: code = {1'b0, 6'd16};
      {1'b0, 13'b011010110????}: code = {1'b0, 6'd17};
      {1'b0, 13'b011010111????}: code = {1'b0, 6'd18};
      {1'b0, 13'b011011000????}: code = {1'b0, 6'd19};
      {1'b0, 13'b011011001????}: code = {1'b0, 6'd20};
      {1'b0, 13'b011011010????}: code = {1'b0, 6'd21};
      {1'b0, 13'b011011011????}: code = {1'b0, 6'd22};
      {1'b0, 13'b010011000????}: code = {1'b0, 6'd23};
      {1'b0, 13'b010011001????}: code = {1'b0, 6'd24};
      {1'b0, 13'b010011010????}: code = {1'b0, 6'd25};
      {1'b0, 13'b011000???????}: code = {1'b0, 6'd26};
      {1'b0, 13'b010011011????}: code = {1'b0, 6'd27};
      // black terminating
      {1'b1, 13'b0000110111???}: code = {1'b1, 6'd0};
      {1'b1, 13'b010??????????}: code = {1'b1, 6'd1};
      {1'b1, 13'b11???????????}: code = {1'b1, 6'd2};
      {1'b1, 13'b10???????????}: code = {1'b1, 6'd3};
      {1'b1, 13'b011??????????}: code = {1'b1, 6'd4};
      {1'b1, 13'b0011?????????}: code = {1'b1, 6'd5};
      {1'b1, 13'b0010?????????}: code = {1'b1, 6'd6};
      {1'b1, 13'b00011????????}: code = {1'b1, 6'd7};
      {1'b1, 13'b000101???????}: code = {1'b1, 6'd8};
      {1'b1, 13'b000100???????}: code = {1'b1, 6'd9};
      {1'b1, 13'b0000100??????}: code = {1'b1, 6'd10};
      {1'b1, 13'b0000101??????}: code = {1'b1, 6'd11};
      {1'b1, 13'b0000111??????}: code = {1'b1, 6'd12};
      {1'b1, 13'b00000100?????}: code = {1'b1, 6'd13};
      {1'b1, 13'b00000111?????}: code = {1'b1, 6'd14};
      {1'b1, 13'b000011000????}: code = {1'b1, 6'd15};
      {1'b1, 13'b0000010111???}: code = {1'b1, 6'd16};
      {1'b1, 13'b0000011000???}: code = {1'b1, 6'd17};
      {1'b1, 13'b0000001000???}: code = {1'b1, 6'd18};
      {1'b1, 13'b00001100111??}: code = {1'b1, 6'd19};
      {1'b1, 13'b00001101000??}: code = {1'b1, 6'd20};
      {1'b1, 13'b00001101100??}: code = {1'b1, 6'd21};
      {1'b1, 13'b00000110111??}: code = {1'b1, 6'd22};
      {1'b1, 13'b00000101000??}: code = {1'b1, 6'd23};
      {1'b1, 13'b00000010111??}: code = {1'b1, 6'd24};
      {1'b1, 13'b00000011000??}: code = {1'b1, 6'd25};
      {1'b1, 13'b000011001010?}: code = {1'b1, 6'd26};
      {1'b1, 13'b000011001011?}: code = {1'b1, 6'd27};
      {1'b1, 13'b000011001100?}: code = {1'b1, 6'd28};
      {1'b1, 13'b000011001101?}: code = {1'b1, 6'd29};
      {1'b1, 13'b000001101000?}: code = {1'b1, 6'd30};
      {1'b1, 13'b000001101001?}: code = {1'b1, 6'd31};
      {1'b1, 13'b000001101010?}: code = {1'b1, 6'd32};
      {1'b1, 13'b000001101011?}: code = {1'b1, 6'd33};
      {1'b1, 13'b000011010010?}: code = {1'b1, 6'd34};
      {1'b1, 13'b000011010011?}: code = {1'b1, 6'd35};
      {1'b1, 13'b000011010100?}: code = {1'b1, 6'd36};
      {1'b1, 13'b000011010101?}: code = {1'b1, 6'd37};
      {1'b1, 13'b000011010110?}: code = {1'b1, 6'd38};
      {1'b1, 13'b000011010111?}: code = {1'b1, 6'd39};
      {1'b1, 13'b000001101100?}: code = {1'b1, 6'd40};
      {1'b1, 13'b000001101101?}: code = {1'b1, 6'd41};
      {1'b1, 13'b000011011010?}: code = {1'b1, 6'd42};
      {1'b1, 13'b000011011011?}: code = {1'b1, 6'd43};
      {1'b1, 13'b000001010100?}: code = {1'b1, 6'd44};
      {1'b1, 13'b000001010101?}: code = {1'b1, 6'd45};
      {1'b1, 13'b000001010110?}: code = {1'b1, 6'd46};
      {1'b1, 13'b000001010111?}: code = {1'b1, 6'd47};
      {1'b1, 13'b000001100100?}: code = {1'b1, 6'd48};
      {1'b1, 13'b000001100101?}: code = {1'b1, 6'd49};
      {1'b1, 13'b000001010010?}: code = {1'b1, 6'd50};
      {1'b1, 13'b000001010011?}: code = {1'b1, 6'd51};
      {1'b1, 13'b000000100100?}: code = {1'b1, 6'd52};
      {1'b1, 13'b000000110111?}: code = {1'b1, 6'd53};
      {1'b1, 13'b000000111000?}: code = {1'b1, 6'd54};
      {1'b1, 13'b000000100111?}: code = {1'b1, 6'd55};
      {1'b1, 13'b000000101000?}: code = {1'b1, 6'd56};
      {1'b1, 13'b000001011000?}: code = {1'b1, 6'd57};
      {1'b1, 13'b000001011001?}: code = {1'b1, 6'd58};
      {1'b1, 13'b000000101011?}: code = {1'b1, 6'd59};
      {1'b1, 13'b000000101100?}: code = {1'b1, 6'd60};
      {1'b1, 13'b000001011010?}: code = {1'b1, 6'd61};
      {1'b1, 13'b000001100110?}: code = {1'b1, 6'd62};
      {1'b1, 13'b000001100111?}: code = {1'b1, 6'd63};
      // black makeup
      {1'b1, 13'b0000001111???}: code = {1'b0, 6'd1};
      {1'b1, 13'b000011001000?}: code = {1'b0, 6'd2};
      {1'b1, 13'b000011001001?}: code = {1'b0, 6'd3};
      {1'b1, 13'b000001011011?}: code = {1'b0, 6'd4};
      {1'b1, 13'b000000110011?}: code = {1'b0, 6'd5};
      {1'b1, 13'b000000110100?}: code = {1'b0, 6'd6};
      {1'b1, 13'b000000110101?}: code = {1'b0, 6'd7};
      {1'b1, 13'b0000001101100}: code = {1'b0, 6'd8};
      {1'b1, 13'b0000001101101}: code = {1'b0, 6'd9};
      {1'b1, 13'b0000001001010}: code = {1'b0, 6'd10};
      {1'b1, 13'b0000001001011}: code = {1'b0, 6'd11};
      {1'b1, 13'b0000001001100}: code = {1'b0, 6'd12};
      {1'b1, 13'b0000001001101}: code = {1'b0, 6'd13};
      {1'b1, 13'b0000001110010}: code = {1'b0, 6'd14};
      {1'b1, 13'b0000001110011}: code = {1'b0, 6'd15};
      {1'b1, 13'b0000001110100}: code = {1'b0, 6'd16};
      {1'b1, 13'b0000001110101}: code = {1'b0, 6'd17};
      {1'b1, 13'b0000001110110}: code = {1'b0, 6'd18};
      {1'b1, 13'b0000001110111}: code = {1'b0, 6'd19};
      {1'b1, 13'b0000001010010}: code = {1'b0, 6'd20};
      {1'b1, 13'b0000001010011}: code = {1'b0, 6'd21};
      {1'b1, 13'b0000001010100}: code = {1'b0, 6'd22};
      {1'b1, 13'b0000001010101}: code = {1'b0, 6'd23};
      {1'b1, 13'b0000001011010}: code = {1'b0, 6'd24};
      {1'b1, 13'b0000001011011}: code = {1'b0, 6'd25};
      {1'b1, 13'b0000001100100}: code = {1'b0, 6'd26};
      {1'b1, 13'b0000001100101}: code = {1'b0, 6'd27};
      // extended makeup, both colours
      {1'b?, 13'b00000001000??}: code = {1'b0, 6'd28};
      {1'b?, 13'b00000001100??}: code = {1'b0, 6'd29};
      {1'b?, 13'b00000001101??}: code = {1'b0, 6'd30};
      {1'b?, 13'b000000010010?}: code = {1'b0, 6'd31};
      {1'b?, 13'b000000010011?}: code = {1'b0, 6'd32};
      {1'b?, 13'b000000010100?}: code = {1'b0, 6'd33};
      {1'b?, 13'b000000010101?}: code = {1'b0, 6'd34};
      {1'b?, 13'b000000010110?}: code = {1'b0, 6'd35};
      {1'b?, 13'b000000010111?}: code = {1'b0, 6'd36};
      {1'b?, 13'b000000011100?}: code = {1'b0, 6'd37};
      {1'b?, 13'b000000011101?}: code = {1'b0, 6'd38};
      {1'b?, 13'b000000011110?}: code = {1'b0, 6'd39};
      {1'b?, 13'b000000011111?}: code = {1'b0, 6'd40};

      default: code = 7'd0;
    endcase
    return code;
  endfunction

  // Code lengths of the same codes, one-hot. They are flat tables of their
  // own because only the length is in the loop through the aligner. No bit
  // is set when no code matches, which happens only for eight leading zeros.
  function automatic logic [13:2] white_length(input logic [12:0] bits);
    logic [13:2] hot;
    hot = '0;
    casez (bits)
      13'b0111?????????: hot[4] = 1'b1;
      13'b1000?????????: hot[4] = 1'b1;
      13'b1011?????????: hot[4] = 1'b1;
      13'b1100?????????: hot[4] = 1'b1;
      13'b1110?????????: hot[4] = 1'b1;
      13'b1111?????????: hot[4] = 1'b1;
      13'b00111????????: hot[5] = 1'b1;
      13'b01000????????: hot[5] = 1'b1;
      13'b10010????????: hot[5] = 1'b1;
      13'b10011????????: hot[5] = 1'b1;
      13'b10100????????: hot[5] = 1'b1;
      13'b11011????????: hot[5] = 1'b1;
      13'b000011???????: hot[6] = 1'b1;
      13'b000111???????: hot[6] = 1'b1;
      13'b001000???????: hot[6] = 1'b1;
      13'b010111???????: hot[6] = 1'b1;
      13'b011000???????: hot[6] = 1'b1;
      13'b101010???????: hot[6] = 1'b1;
      13'b101011???????: hot[6] = 1'b1;
      13'b110100???????: hot[6] = 1'b1;
      13'b110101???????: hot[6] = 1'b1;
      13'b0000011??????: hot[7] = 1'b1;
      13'b0000100??????: hot[7] = 1'b1;
      13'b0001000??????: hot[7] = 1'b1;
      13'b0001100??????: hot[7] = 1'b1;
      13'b0010011??????: hot[7] = 1'b1;
      13'b0010111??????: hot[7] = 1'b1;
      13'b0011000??????: hot[7] = 1'b1;
      13'b0100100??????: hot[7] = 1'b1;
      13'b0100111??????: hot[7] = 1'b1;
      13'b0101000??????: hot[7] = 1'b1;
      13'b0101011??????: hot[7] = 1'b1;
      13'b0110111??????: hot[7] = 1'b1;
      13'b00000010?????: hot[8] = 1'b1;
      13'b00000011?????: hot[8] = 1'b1;
      13'b00000100?????: hot[8] = 1'b1;
      13'b00000101?????: hot[8] = 1'b1;
      13'b00001010?????: hot[8] = 1'b1;
      13'b00001011?????: hot[8] = 1'b1;
      13'b00010010?????: hot[8] = 1'b1;
      13'b00010011?????: hot[8] = 1'b1;
      13'b00010100?????: hot[8] = 1'b1;
      13'b00010101?????: hot[8] = 1'b1;
      13'b00010110?????: hot[8] = 1'b1;
      13'b00010111?????: hot[8] = 1'b1;
      13'b00011010?????: hot[8] = 1'b1;
      13'b00011011?????: hot[8] = 1'b1;
      13'b00100100?????: hot[8] = 1'b1;
      13'b00100101?????: hot[8] = 1'b1;
      13'b00101000?????: hot[8] = 1'b1;
      13'b00101001?????: hot[8] = 1'b1;
      13'b00101010?????: hot[8] = 1'b1;
      13'b00101011?????: hot[8] = 1'b1;
      13'b00101100?????: hot[8] = 1'b1;
      13'b00101101?????: hot[8] = 1'b1;
      13'b00110010?????: hot[8] = 1'b1;
      13'b00110011?????: hot[8] = 1'b1;
      13'b00110100?????: hot[8] = 1'b1;
      13'b00110101?????: hot[8] = 1'b1;
      13'b00110110?????: hot[8] = 1'b1;
      13'b00110111?????: hot[8] = 1'b1;
      13'b01001010?????: hot[8] = 1'b1;
      13'b01001011?????: hot[8] = 1'b1;
      13'b01010010?????: hot[8] = 1'b1;
      13'b01010011?????: hot[8] = 1'b1;
      13'b01010100?????: hot[8] = 1'b1;
      13'b01010101?????: hot[8] = 1'b1;
      13'b01011000?????: hot[8] = 1'b1;
      13'b01011001?????: hot[8] = 1'b1;
      13'b01011010?????: hot[8] = 1'b1;
      13'b01011011?????: hot[8] = 1'b1;
      13'b01100100?????: hot[8] = 1'b1;
      13'b01100101?????: hot[8] = 1'b1;
      13'b01100111?????: hot[8] = 1'b1;
      13'b01101000?????: hot[8] = 1'b1;
      13'b010011000????: hot[9] = 1'b1;
      13'b010011001????: hot[9] = 1'b1;
      13'b010011010????: hot[9] = 1'b1;
      13'b010011011????: hot[9] = 1'b1;
      13'b011001100????: hot[9] = 1'b1;
      13'b011001101????: hot[9] = 1'b1;
      13'b011010010????: hot[9] = 1'b1;
      13'b011010011????: hot[9] = 1'b1;
      13'b011010100????: hot[9] = 1'b1;
      13'b011010101????: hot[9] = 1'b1;
      13'b011010110????: hot[9] = 1'b1;
      13'b011010111????: hot[9] = 1'b1;
      13'b011011000????: hot[9] = 1'b1;
      13'b011011001????: hot[9] = 1'b1;
      13'b011011010????: hot[9] = 1'b1;
      13'b011011011????: hot[9] = 1'b1;
      13'b00000001000??: hot[11] = 1'b1;
      13'b00000001100??: hot[11] = 1'b1;
      13'b00000001101??: hot[11] = 1'b1;
      13'b000000010010?: hot[12] = 1'b1;
      13'b000000010011?: hot[12] = 1'b1;
      13'b000000010100?: hot[12] = 1'b1;
      13'b000000010101?: hot[12] = 1'b1;
      13'b000000010110?: hot[12] = 1'b1;
      13'b000000010111?: hot[12] = 1'b1;
      13'b000000011100?: hot[12] = 1'b1;
      13'b000000011101?: hot[12] = 1'b1;
      13'b000000011110?: hot[12] = 1'b1;
      13'b000000011111?: hot[12] = 1'b1;
      default: hot = '0;
    endcase
    return hot;
  endfunction

  function automatic logic [13:2] black_length(input logic [12:0] bits);
    logic [13:2] hot;
    hot = '0;
    casez (bits)
      13'b10???????????: hot[2] = 1'b1;
      13'b11???????????: hot[2] = 1'b1;
      13'b010??????????: hot[3] = 1'b1;
      13'b011??????????: hot[3] = 1'b1;
      13'b0010?????????: hot[4] = 1'b1;
      13'b0011?????????: hot[4] = 1'b1;
      13'b00011????????: hot[5] = 1'b1;
      13'b000100???????: hot[6] = 1'b1;
      13'b000101???????: hot[6] = 1'b1;
      13'b0000100??????: hot[7] = 1'b1;
      13'b0000101??????: hot[7] = 1'b1;
      13'b0000111??????: hot[7] = 1'b1;
      13'b00000100?????: hot[8] = 1'b1;
      13'b00000111?????: hot[8] = 1'b1;
      13'b000011000????: hot[9] = 1'b1;
      13'b0000001000???: hot[10] = 1'b1;
      13'b0000001111???: hot[10] = 1'b1;
      13'b0000010111???: hot[10] = 1'b1;
      13'b0000011000???: hot[10] = 1'b1;
      13'b0000110111???: hot[10] = 1'b1;
      13'b00000001000??: hot[11] = 1'b1;
      13'b00000001100??: hot[11] = 1'b1;
      13'b00000001101??: hot[11] = 1'b1;
      13'b00000010111??: hot[11] = 1'b1;
      13'b00000011000??: hot[11] = 1'b1;
      13'b00000101000??: hot[11] = 1'b1;
      13'b00000110111??: hot[11] = 1'b1;
      13'b00001100111??: hot[11] = 1'b1;
      13'b00001101000??: hot[11] = 1'b1;
      13'b00001101100??: hot[11] = 1'b1;
      13'b000000010010?: hot[12] = 1'b1;
      13'b000000010011?: hot[12] = 1'b1;
      13'b000000010100?: hot[12] = 1'b1;
      13'b000000010101?: hot[12] = 1'b1;
      13'b000000010110?: hot[12] = 1'b1;
      13'b000000010111?: hot[12] = 1'b1;
      13'b000000011100?: hot[12] = 1'b1;
      13'b000000011101?: hot[12] = 1'b1;
      13'b000000011110?: hot[12] = 1'b1;
      13'b000000011111?: hot[12] = 1'b1;
      13'b000000100100?: hot[12] = 1'b1;
      13'b000000100111?: hot[12] = 1'b1;
      13'b000000101000?: hot[12] = 1'b1;
      13'b000000101011?: hot[12] = 1'b1;
      13'b000000101100?: hot[12] = 1'b1;
      13'b000000110011?: hot[12] = 1'b1;
      13'b000000110100?: hot[12] = 1'b1;
      13'b000000110101?: hot[12] = 1'b1;
      13'b000000110111?: hot[12] = 1'b1;
      13'b000000111000?: hot[12] = 1'b1;
      13'b000001010010?: hot[12] = 1'b1;
      13'b000001010011?: hot[12] = 1'b1;
      13'b000001010100?: hot[12] = 1'b1;
      13'b000001010101?: hot[12] = 1'b1;
      13'b000001010110?: hot[12] = 1'b1;
      13'b000001010111?: hot[12] = 1'b1;
      13'b000001011000?: hot[12] = 1'b1;
      13'b000001011001?: hot[12] = 1'b1;
      13'b000001011010?: hot[12] = 1'b1;
      13'b000001011011?: hot[12] = 1'b1;
      13'b000001100100?: hot[12] = 1'b1;
      13'b000001100101?: hot[12] = 1'b1;
      13'b000001100110?: hot[12] = 1'b1;
      13'b000001100111?: hot[12] = 1'b1;
      13'b000001101000?: hot[12] = 1'b1;
      13'b000001101001?: hot[12] = 1'b1;
      13'b000001101010?: hot[12] = 1'b1;
      13'b000001101011?: hot[12] = 1'b1;
      13'b000001101100?: hot[12] = 1'b1;
      13'b000001101101?: hot[12] = 1'b1;
      13'b000011001000?: hot[12] = 1'b1;
      13'b000011001001?: hot[12] = 1'b1;
      13'b000011001010?: hot[12] = 1'b1;
      13'b000011001011?: hot[12] = 1'b1;
      13'b000011001100?: hot[12] = 1'b1;
      13'b000011001101?: hot[12] = 1'b1;
      13'b000011010010?: hot[12] = 1'b1;
      13'b000011010011?: hot[12] = 1'b1;
      13'b000011010100?: hot[12] = 1'b1;
      13'b000011010101?: hot[12] = 1'b1;
      13'b000011010110?: hot[12] = 1'b1;
      13'b000011010111?: hot[12] = 1'b1;
      13'b000011011010?: hot[12] = 1'b1;
      13'b000011011011?: hot[12] = 1'b1;
      13'b0000001001010: hot[13] = 1'b1;
      13'b0000001001011: hot[13] = 1'b1;
      13'b0000001001100: hot[13] = 1'b1;
      13'b0000001001101: hot[13] = 1'b1;
      13'b0000001010010: hot[13] = 1'b1;
      13'b0000001010011: hot[13] = 1'b1;
      13'b0000001010100: hot[13] = 1'b1;
      13'b0000001010101: hot[13] = 1'b1;
      13'b0000001011010: hot[13] = 1'b1;
      13'b0000001011011: hot[13] = 1'b1;
      13'b0000001100100: hot[13] = 1'b1;
      13'b0000001100101: hot[13] = 1'b1;
      13'b0000001101100: hot[13] = 1'b1;
      13'b0000001101101: hot[13] = 1'b1;
      13'b0000001110010: hot[13] = 1'b1;
      13'b0000001110011: hot[13] = 1'b1;
      13'b0000001110100: hot[13] = 1'b1;
      13'b0000001110101: hot[13] = 1'b1;
      13'b0000001110110: hot[13] = 1'b1;
      13'b0000001110111: hot[13] = 1'b1;
      default: hot = '0;
    endcase
    return hot;
  endfunction

  band_state_t state;
  logic [1:0]  code_context;
  logic        colour;
  logic        eofb_seen;
  logic [1:0]  stop_kind;
  logic        stop_eol_start;
  logic [23:0] stop_offset;
  logic [23:0] stop_last_bit;

  logic        header_taken;
  logic [23:0] window;
  logic [24:1] window_have;
  logic        window_tail;
  logic [23:0] position;
  logic [16:1] consume;
  logic        consume_none;
  logic        length_known;
  logic        length_match;
  logic        last_popped;
  logic [23:0] last_one;
  logic        band_open;
  logic        restart_now;
  logic        restart_band;
  logic [23:0] restart_from;
  logic        reset_done;

  // No header is taken while the lane is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_done <= 1'b0;
    else
      reset_done <= 1'b1;
  end

  // Restart register
  // The engine's restart reaches the window, the counters and the band state
  // only through these registers, one cycle late, because it crosses the lane
  // and fans out to several hundred flops. At the port it just empties the
  // token queue and blocks the handshake.
  assign band_open = state == DECODE || state == STOPPED || state == ENDING;
  assign restart_now = restart && band_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart_band <= 1'b0;
    else
      restart_band <= restart_now;
  end

  always_ff @(posedge clk) begin
    if (restart_now)
      restart_from <= restart_offset;
  end

  bit_aligner u_aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .stream_last    (stream_last),
    .stream_pad     (stream_pad),
    .stream_ready   (stream_ready),
    .take_header    (state == IDLE && reset_done),
    .band_open      (band_open),
    .accept_words   (state == DECODE || state == STOPPED),
    .drain          (eofb_seen),
    .header_taken   (header_taken),
    .restart        (restart_band),
    .restart_offset (restart_from),
    .consume        (consume),
    .consume_none   (consume_none),
    .window         (window),
    .window_have    (window_have),
    .window_tail    (window_tail),
    .position       (position),
    .length_known   (length_known),
    .length_match   (length_match),
    .last_popped    (last_popped),
    .last_one       (last_one)
  );

  // Mode codes
  logic [2:0] mode_delta;
  logic       mode_pass;
  logic       mode_horizontal;

  always_comb begin
    mode_delta = 3'd0;
    mode_pass = 1'b0;
    mode_horizontal = 1'b0;
    casez (window[23:17])
      7'b011????: mode_delta = 3'd1;
      7'b010????: mode_delta = -3'sd1;
      7'b001????: mode_horizontal = 1'b1;
      7'b0001???: mode_pass = 1'b1;
      7'b000011?: mode_delta = 3'd2;
      7'b000010?: mode_delta = -3'sd2;
      7'b0000011: mode_delta = 3'd3;
      7'b0000010: mode_delta = -3'sd3;
      default: mode_delta = 3'd0;
    endcase
  end

  // Run codes
  logic        in_mode;
  logic        run_colour;
  logic [13:0] run_key;
  logic [6:0]  run_entry;
  logic        run_terminating;
  logic [5:0]  run_value;

  assign in_mode = code_context == CONTEXT_MODE;
  assign run_colour = (code_context == CONTEXT_SECOND) ? !colour : colour;
  assign run_key = in_mode ? {colour, window[20:8]} : {run_colour, window[23:11]};
  assign run_entry = run_code(run_key);
  assign run_terminating = run_entry[6];
  assign run_value = run_entry[5:0];

  // Code length, one-hot
  // Every table looks at fixed window bits, and the code context only picks
  // one finished vector at the end, so the context flops do not steer the
  // table inputs.
  logic [16:1] mode_hot;
  logic [13:2] white_first;
  logic [13:2] black_first;
  logic [13:2] white_after;
  logic [13:2] black_after;
  logic [16:1] code_hit;
  logic [16:1] code_fits;
  logic [24:0] have;

  always_comb begin
    mode_hot = '0;
    mode_hot[1] = window[23];
    mode_hot[3] = window[23:22] == 2'b01;
    mode_hot[4] = window[23:20] == 4'b0001;
    mode_hot[6] = window[23:19] == 5'b00001;
    mode_hot[7] = window[23:18] == 6'b000001;
  end

  assign white_first = white_length(window[23:11]);
  assign black_first = black_length(window[23:11]);
  assign white_after = white_length(window[20:8]);
  assign black_after = black_length(window[20:8]);

  assign have = {window_have, 1'b1};

  always_comb begin
    code_hit = '0;
    if (in_mode && !mode_horizontal)
      code_hit = mode_hot;
    else if (in_mode)
      code_hit[16:5] = colour ? black_after : white_after;
    else
      code_hit[13:2] = run_colour ? black_first : white_first;
    for (int length = 1; length <= 16; length++)
      code_fits[length] = code_hit[length] && have[length];
  end

  // Bad codes and EOFB
  // Every way a code can fail is matched together with the number of bits
  // that prove it, and a bad code counts only when those bits lie below the
  // limit. Nothing is counted or compared after the match.
  logic        eofb_found;
  logic        bad_seen;
  logic        eleven_zeros;

  assign eleven_zeros = in_mode && !mode_horizontal && window[23:13] == 11'd0 && window[12];
  assign eofb_found = eleven_zeros && window[11:1] == 11'd0 && window[0];

  always_comb begin
    bad_seen = 1'b0;
    if (!in_mode) begin
      bad_seen = window[23:16] == 8'd0 && have[8];
    end else if (mode_horizontal) begin
      bad_seen = window[20:13] == 8'd0 && have[11];
    end else begin
      for (int zeros = 6; zeros <= 10; zeros++) begin
        if ((window[23 -: 11] >> (10 - zeros)) == 11'd1 && have[zeros + 1])
          bad_seen = 1'b1;
      end
      for (int zeros = 0; zeros <= 10; zeros++) begin
        if (eleven_zeros && (window[11 -: 11] >> (10 - zeros)) == 11'd1 && have[13 + zeros])
          bad_seen = 1'b1;
      end
      if (eleven_zeros && window[11:0] == 12'd0 && have[24])
        bad_seen = 1'b1;
      if (window[23:12] == 12'd0 && have[12])
        bad_seen = 1'b1;
    end
  end

  // Advance and stop
  // The aligner's pick for no code must not wait for the code's length, so
  // we decode only when every matching code is known to fit. That is when
  // the window holds 16 bits, the longest code, or when the code at the top
  // already fitted in the last cycle and the window has not moved since.
  // With fewer bits, which only happens while the queue runs dry or in a
  // band cut short, a code thus takes two cycles. No code matches exactly
  // when the leading zeros run too long for the context.
  logic       token_room;
  logic       fits_ready;
  logic       decode_go;
  logic       no_code;
  logic       advance;
  logic       stop;
  logic [1:0] stop_found;

  assign decode_go = state == DECODE && token_room && (window_have[16] || fits_ready);
  assign no_code = in_mode ? (mode_horizontal ? window[20:13] == 8'd0 : window[23:18] == 6'd0) : window[23:16] == 8'd0;
  assign consume = decode_go ? code_fits : 16'd0;
  assign consume_none = !decode_go || no_code;
  assign advance = consume != 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fits_ready <= 1'b0;
    else
      fits_ready <= state == DECODE && !restart_band && !advance && code_fits != 16'd0;
  end

  always_comb begin
    stop = 1'b0;
    stop_found = STOP_CODE;
    if (state == DECODE && !restart_band) begin
      if (eofb_found && have[24]) begin
        stop = 1'b1;
        stop_found = STOP_EOFB;
      end else if (bad_seen) begin
        stop = 1'b1;
        stop_found = STOP_CODE;
      end else if (window_tail && code_fits == 16'd0) begin
        stop = 1'b1;
        stop_found = STOP_OUT;
      end
    end
  end

  // End status
  // A stop whose status is known at once pushes its end token in the same
  // cycle, so a restart onto EOFB costs no extra cycle. The EOFB offsets come
  // from the position register alongside the decode. They are loaded in every
  // decode cycle rather than on the stop, which arrives late, and a stop keeps
  // them for its later end token.
  // Six zeros at a mode code can only begin an EOL, which is a bad code
  // inside a line but may begin EOFB at a line start. Only the engine knows
  // which, so the end token carries the flag in its delta field.
  logic        end_candidate;
  logic [1:0]  end_kind;
  logic        eol_start;
  logic        end_eol_start;
  logic        end_ready;
  logic [1:0]  end_status;
  logic [23:0] eofb_last_bit;
  logic [23:0] eofb_end;
  logic        trailing_one;
  logic [23:0] end_offset;

  assign eofb_last_bit = position + 24'd23;
  assign eofb_end = position + 24'd24;
  assign end_candidate = stop || state == STOPPED;
  assign end_kind = (state == STOPPED) ? stop_kind : stop_found;
  assign eol_start = in_mode && window[23:18] == 6'd0 && have[6];
  assign end_eol_start = (state == STOPPED) ? stop_eol_start : eol_start;
  assign trailing_one = (state == STOPPED) ? last_one != stop_last_bit : last_one != eofb_last_bit;

  always_comb begin
    end_ready = length_known;
    end_status = STATUS_GOOD;
    if (end_kind == STOP_CODE) begin
      end_ready = 1'b1;
      end_status = STATUS_CODE;
    end else if (!length_match) begin
      end_status = STATUS_LENGTH;
    end else if (end_kind == STOP_OUT || trailing_one) begin
      end_status = STATUS_EOFB;
    end
  end

  always_comb begin
    if (state == STOPPED)
      end_offset = stop_offset;
    else if (stop_found == STOP_EOFB)
      end_offset = eofb_end;
    else
      end_offset = position;
  end

  // Match stage
  // We register the token as the match found it and write it into the queue
  // in the next cycle. A code token takes the position register as its
  // offset, because by then it holds the position after the code.
  logic        push;
  logic        push_end;
  logic [2:0]  code_kind;
  logic [2:0]  code_delta;
  logic [11:0] code_run;
  logic        code_second;
  logic        stage_valid;
  logic        stage_end;
  logic        stage_eol_start;
  logic [2:0]  stage_kind;
  logic [2:0]  stage_delta;
  logic [11:0] stage_run;
  logic        stage_final;
  logic        stage_second;
  logic [1:0]  stage_status;
  logic [23:0] stage_offset;

  assign push_end = end_candidate && end_ready && token_room && !restart_band;
  assign push = (advance || push_end) && !restart_band;

  always_comb begin
    code_kind = KIND_RUN;
    code_delta = 3'd0;
    code_run = run_terminating ? {6'd0, run_value} : {run_value, 6'd0};
    code_second = code_context == CONTEXT_SECOND;
    if (in_mode && !mode_horizontal) begin
      code_kind = mode_pass ? KIND_PASS : KIND_VERTICAL;
      code_delta = mode_delta;
      code_run = 12'd0;
      code_second = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stage_end <= push_end;
    stage_eol_start <= end_eol_start;
    stage_kind <= code_kind;
    stage_delta <= code_delta;
    stage_run <= code_run;
    stage_final <= run_terminating && code_kind == KIND_RUN;
    stage_second <= code_second;
    stage_status <= end_status;
    stage_offset <= end_offset;
  end

  // Token queue
  // Three entries behind the stage, and the engine reads the oldest one
  // straight from its flops. The stage is never passed through, because the
  // queue count would then select the engine's token inputs late in the cycle.
  // We decide to decode from our own registers alone, so a decode must find
  // room for its token two cycles later, and the third entry keeps one token
  // per cycle going.
  logic        pop;
  logic [45:0] stage_token;
  logic [45:0] queue [3];
  logic [1:0]  queue_count;
  logic [1:0]  write_slot;

  assign token_room = {1'b0, queue_count} + {2'b00, stage_valid} <= 3'd2;
  assign token_valid = queue_count != 2'd0;
  assign pop = token_valid && token_ready && !restart;
  assign write_slot = pop ? queue_count - 2'd1 : queue_count;

  always_comb begin
    if (stage_end)
      stage_token = {KIND_END, {2'b00, stage_eol_start}, 12'd0, 1'b0, 1'b0, stage_status, stage_offset};
    else
      stage_token = {stage_kind, stage_delta, stage_run, stage_final, stage_second, STATUS_GOOD, position};
  end

  assign {token_kind, token_delta, token_run, token_run_final, token_run_second, token_status, token_next_offset} = queue[0];

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (stage_valid)
      queue[write_slot] <= stage_token;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      stage_valid <= 1'b0;
    end else if (restart_now) begin
      queue_count <= 2'd0;
      stage_valid <= 1'b0;
    end else begin
      queue_count <= queue_count - {1'b0, pop} + {1'b0, stage_valid};
      stage_valid <= push;
    end
  end

  // Code context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_context <= CONTEXT_MODE;
      colour <= 1'b0;
    end else if (header_taken || restart_band) begin
      code_context <= CONTEXT_MODE;
      colour <= 1'b0;
    end else if (advance) begin
      case (code_context)
        CONTEXT_MODE: begin
          if (mode_horizontal)
            code_context <= run_terminating ? CONTEXT_SECOND : CONTEXT_FIRST;
          else if (!mode_pass)
            colour <= !colour;
        end
        CONTEXT_FIRST: begin
          if (run_terminating)
            code_context <= CONTEXT_SECOND;
        end
        default: begin
          if (run_terminating)
            code_context <= CONTEXT_MODE;
        end
      endcase
    end
  end

  // Band state
  logic end_accepted;

  assign end_accepted = pop && token_kind == KIND_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      eofb_seen <= 1'b0;
      stop_kind <= STOP_CODE;
      stop_eol_start <= 1'b0;
      stop_offset <= 24'd0;
      stop_last_bit <= 24'd0;
      stream_skip <= 1'b0;
      band_active <= 1'b0;
      band_plane <= 2'd0;
      band_number <= 6'd0;
    end else begin
      stream_skip <= 1'b0;
      case (state)
        IDLE: begin
          if (header_taken) begin
            state <= DECODE;
            eofb_seen <= 1'b0;
            band_active <= 1'b1;
            band_plane <= stream_plane;
            band_number <= stream_band;
          end
        end
        DECODE: begin
          stop_kind <= stop_found;
          stop_eol_start <= eol_start;
          stop_offset <= end_offset;
          stop_last_bit <= eofb_last_bit;
          if (push_end) begin
            state <= ENDING;
            if (stop_found == STOP_EOFB)
              eofb_seen <= 1'b1;
          end else if (stop && !restart_band) begin
            state <= STOPPED;
            if (stop_found == STOP_EOFB)
              eofb_seen <= 1'b1;
          end
        end
        STOPPED: begin
          if (restart_band)
            state <= DECODE;
          else if (push_end)
            state <= ENDING;
        end
        ENDING: begin
          if (restart_band) begin
            state <= DECODE;
          end else if (end_accepted) begin
            band_active <= 1'b0;
            if (last_popped) begin
              state <= IDLE;
            end else begin
              state <= SKIP;
              stream_skip <= 1'b1;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
