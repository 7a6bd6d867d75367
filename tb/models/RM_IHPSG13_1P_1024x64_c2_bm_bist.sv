module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 1024;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [0:WORDS-1];
  logic [WIDTH-1:0] read_data;

  // PIN SELECTION
  // The BIST pins replace every functional pin, the clock included, while A_BIST_EN is high.
  wire             clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [WIDTH-1:0] merged = (memory[address] & ~bit_mask) | (write_data & bit_mask);

  // FAULT HOOK
  // With +sram_fault=TEXT, the instance whose path contains TEXT holds one cell stuck. Only letters and digits
  // are compared, so that g_bank[3] also names bank 3 in a netlist that spells it g_bank_3_.
  bit fault_armed;
  int fault_address = WORDS - 6;
  int fault_bit = WIDTH - 1;
  bit fault_value = 1'b1;

  function automatic string name_letters(input string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z")
          || (text[i] >= "0" && text[i] <= "9")) begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin : fault_setup
    string fault_text;
    int value;
    fault_armed = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      if (contains(name_letters($sformatf("%m")), name_letters(fault_text))) begin
        if ($value$plusargs("sram_fault_address=%d", value)) fault_address = value % WORDS;
        if ($value$plusargs("sram_fault_bit=%d", value)) fault_bit = value % WIDTH;
        if ($value$plusargs("sram_fault_value=%d", value)) fault_value = value[0];
        fault_armed = 1'b1;
        $display("sram fault: %m word %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] with_fault(input logic [WIDTH-1:0] word, input logic [9:0] word_address);
    logic [WIDTH-1:0] result = word;
    if (fault_armed && word_address == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // ACCESS
  // A write with REN high also returns the written word, as in the kit's model.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= with_fault(merged, address);
      if (read) begin
        read_data <= with_fault(merged, address);
      end
    end else if (enable && read) begin
      read_data <= with_fault(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

endmodule
