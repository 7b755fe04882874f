module lmm_ring_exec #(
  parameter [7:0] NODE = 8'h11
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         run,

  input  wire         request_empty,
  input  wire [63:0]  request_data,
  output wire         request_pop,

  input  wire         response_full,
  output wire         response_push,
  output wire [63:0]  response_data,

  output wire         reg_access,
  output wire         reg_write,
  output wire [3:0]   reg_index,
  output wire [23:0]  reg_write_data,
  input  wire [31:0]  reg_read_data,
  output wire         bank_check,
  output wire         bank_slot,
  output wire         bank_page,
  input  wire         bank_refused,

  output wire         mem_load,
  output wire         mem_issue,
  output wire [6:0]   mem_select,
  output wire         mem_write,
  output wire [8:0]   mem_address,
  output wire [31:0]  mem_data,
  input  wire         mem_accepted,
  input  wire [223:0] mem_rdata
);

  localparam IDLE   = 3'd0;
  localparam DECODE = 3'd1;
  localparam EXEC   = 3'd2;
  localparam ISSUED = 3'd3;
  localparam WAIT   = 3'd4;
  localparam PUSH   = 3'd5;

  localparam OP_READ_RESPONSE = 3'b100;
  localparam OP_WRITE_ACK     = 3'b101;
  localparam OP_ERROR         = 3'b110;

  reg  [2:0]  state;
  reg  [23:0] header;
  reg  [31:0] data;

  wire [12:0] address = header[12:0];
  wire [7:0]  source  = header[23:16];
  wire        write   = (header[15:13] == 3'b001);

  // decode, registered
  reg        is_register;
  reg        is_bank;
  reg        is_table;
  reg        read_only;
  reg [6:0]  select;

  wire decode_register = (address[12:4] == 9'd0) && (address[3:0] <= 4'd8);
  wire decode_bank     = (address[12:11] == 2'b01);
  wire decode_table    = (address[12:8] == 5'b10000) || (address[12:8] == 5'b10001) || (address[12:8] == 5'b10010);
  wire decode_readonly = (address[3:0] == 4'd0) || (address[3:0] >= 4'd6);

  always @(posedge clk) begin
    if (state == DECODE) begin
      is_register <= decode_register;
      is_bank     <= decode_bank;
      is_table    <= decode_table;
      read_only   <= decode_readonly;
      select[0]   <= decode_bank && (address[10:9] == 2'd0);
      select[1]   <= decode_bank && (address[10:9] == 2'd1);
      select[2]   <= decode_bank && (address[10:9] == 2'd2);
      select[3]   <= decode_bank && (address[10:9] == 2'd3);
      select[4]   <= (address[12:8] == 5'b10000);
      select[5]   <= (address[12:8] == 5'b10001);
      select[6]   <= (address[12:8] == 5'b10010);
    end
  end

  // register file and page check
  wire in_exec = (state == EXEC);

  assign reg_access     = in_exec && is_register;
  assign reg_write      = write && !read_only;
  assign reg_index      = address[3:0];
  assign reg_write_data = data[23:0];
  assign bank_check     = in_exec && is_bank && write;
  assign bank_slot      = address[9];
  assign bank_page      = address[8];

  wire unmapped     = !is_register && !is_bank && !is_table;
  wire exec_error   = unmapped || (is_register && write && read_only) || (is_bank && write && bank_refused);
  wire exec_memory  = (is_bank || is_table) && !exec_error;

  assign mem_load    = in_exec;
  assign mem_issue   = in_exec && exec_memory;
  assign mem_select  = select;
  assign mem_write   = write;
  assign mem_address = address[8:0];
  assign mem_data    = data;

  // port-0 read word, selected by macro
  reg [31:0] mem_word;

  always @(*) begin
    mem_word = 32'd0;
    case (1'b1)
      select[0]: mem_word = mem_rdata[31:0];
      select[1]: mem_word = mem_rdata[63:32];
      select[2]: mem_word = mem_rdata[95:64];
      select[3]: mem_word = mem_rdata[127:96];
      select[4]: mem_word = mem_rdata[159:128];
      select[5]: mem_word = mem_rdata[191:160];
      select[6]: mem_word = mem_rdata[223:192];
      default:   mem_word = 32'd0;
    endcase
  end

  // response
  reg [2:0]  response_opcode;
  reg [31:0] response_word;
  reg [1:0]  wait_count;
  reg        memory_response;

  assign request_pop   = (state == IDLE) && run && !request_empty;
  assign response_push = (state == PUSH) && run && !response_full;
  assign response_data = {response_word, source, NODE, response_opcode, address};

  always @(posedge clk) begin
    if (request_pop) begin
      header <= request_data[23:0];
      data   <= request_data[63:32];
    end
  end

  // a memory response is pushed four cycles after its port-0 cycle, so a
  // reset that deselected the macro has reached this fsm before the push. Any
  // other response waits until the third edge after its capture, so that a
  // capture that meets the asynchronous engine reset is never pushed
  always @(posedge clk) begin
    if (!rst_n || !run) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (!request_empty)
            state <= DECODE;
        end
        DECODE: begin
          state <= EXEC;
        end
        EXEC: begin
          if (exec_memory)
            state <= ISSUED;
          else
            state <= WAIT;
        end
        ISSUED: begin
          if (mem_accepted)
            state <= WAIT;
        end
        WAIT: begin
          if (wait_count == 2'd0)
            state <= PUSH;
        end
        default: begin
          if (!response_full)
            state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (in_exec)
      wait_count <= 2'd1;
    else if (state == ISSUED)
      wait_count <= 2'd2;
    else if (state == WAIT)
      wait_count <= wait_count - 2'd1;
  end

  always @(posedge clk) begin
    if (in_exec)
      memory_response <= exec_memory && !write;
  end

  always @(posedge clk) begin
    if (in_exec) begin
      response_word <= reg_read_data;
      if (exec_error)
        response_opcode <= OP_ERROR;
      else if (write)
        response_opcode <= OP_WRITE_ACK;
      else
        response_opcode <= OP_READ_RESPONSE;
    end else if ((state == WAIT) && (wait_count == 2'd0) && memory_response) begin
      response_word <= mem_word;
    end
  end

endmodule
