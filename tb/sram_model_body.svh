// Body of the bench's SRAM macro models (sram_512x32_model.sv, sram_512x64_model.sv and
// sram_256x64_model.sv), included inside each model after its kit ports and its WORDS, BITS
// and ADDR_BITS. It behaves as the kit's behavioural model and can hold one bit of one word
// stuck (+sram_fault).

  reg [BITS-1:0] memory [0:WORDS-1];
  reg [BITS-1:0] read_data;

  // BIST MUX
  wire          clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire          enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire          write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire          read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_BITS-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [BITS-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [BITS-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [BITS-1:0] merged = (memory[address] & ~mask) | (data & mask);

  // STUCK BIT
  // +sram_fault=NAME:ADDRESS:BIT:VALUE, several separated by commas. An entry applies to this
  // macro when NAME, between dots, is part of its instance path, which holds in the RTL and in
  // the flattened netlists alike. The stuck cell shows on every read of its word.
  bit stuck = 1'b0;
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

  function automatic bit path_holds(input string text, input string part);
    string key;
    key = {".", part, "."};
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  string faults;
  string path;
  string name;
  int    name_start;
  int    field;
  int    numbers [3];
  byte   letter;

  initial begin
    if ($value$plusargs("sram_fault=%s", faults)) begin
      path = $sformatf("%m");
      name_start = 0;
      field = 0;
      numbers = '{0, 0, 0};
      for (int i = 0; i <= faults.len(); i++) begin
        letter = i < faults.len() ? faults[i] : ",";
        if (letter == ",") begin
          if (field == 3 && numbers[0] < WORDS && numbers[1] < BITS && path_holds(path, name)) begin
            stuck = 1'b1;
            stuck_address = numbers[0];
            stuck_bit = numbers[1];
            stuck_value = numbers[2] != 0;
          end
          name_start = i + 1;
          field = 0;
          numbers = '{0, 0, 0};
        end else if (letter == ":") begin
          if (field == 0) name = faults.substr(name_start, i - 1);
          field++;
        end else if (field > 0 && field < 4 && letter >= "0" && letter <= "9") begin
          numbers[field - 1] = numbers[field - 1] * 10 + (letter - "0");
        end else if (field > 0) begin
          field = 4;
        end
      end
      if (stuck)
        $display("%s: bit %0d of word %0d stuck at %0d", path, stuck_bit, stuck_address, stuck_value);
    end
  end

  function automatic [BITS-1:0] stored(input [BITS-1:0] word, input [ADDR_BITS-1:0] at);
    stored = word;
    if (stuck && at == stuck_address) stored[stuck_bit] = stuck_value;
  endfunction

  // ARRAY
  // A write with read enabled also returns the written word, and the read data holds
  // between reads.
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) read_data <= stored(merged, address);
    end else if (enable && read) begin
      read_data <= stored(memory[address], address);
    end
  end

  assign A_DOUT = read_data;
