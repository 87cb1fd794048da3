// Simulation model of fakeregfile_128x64 with a fault option.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg    [63:0] memory [0:127];

  // FAULTS
  // +ram_fault=ITEM,ITEM,... gives faults to every instance whose hierarchical name contains an
  // item's TEXT. An item is TEXT:KIND:WORD:BIT, or TEXT alone for bit 3 of word 17 stuck at 1. KIND
  // sa0 or sa1 holds the bit on read, and bridge reads BIT and BIT + 1 both as their AND (a short
  // between neighbouring bit lines, which only a checkerboard background shows).
  localparam int FAULTS = 4;                  // most faults in one instance
  localparam int SA0 = 0;
  localparam int SA1 = 1;
  localparam int BRIDGE = 2;

  int    faults;
  int    fault_kind [FAULTS];
  int    fault_word [FAULTS];
  int    fault_bit [FAULTS];
  string fault_list;
  string fault_item;
  string path;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic add_fault(string item);
    string part;
    string text;
    string kind_name;
    string word_text;
    string bit_text;
    int    fields;
    int    kind;
    int    word;
    int    position;
    fields = 0;
    part = "";
    for (int i = 0; i <= item.len(); i++) begin
      if (i == item.len() || item.substr(i, i) == ":") begin
        case (fields)
          0: text = part;
          1: kind_name = part;
          2: word_text = part;
          3: bit_text = part;
          default: ;
        endcase
        fields++;
        part = "";
      end else begin
        part = {part, item.substr(i, i)};
      end
    end
    kind = -1;
    word = 17;
    position = 3;
    if (fields == 1) begin
      kind = SA1;
    end else if (fields == 4) begin
      if (kind_name == "sa0") kind = SA0;
      if (kind_name == "sa1") kind = SA1;
      if (kind_name == "bridge") kind = BRIDGE;
      word = word_text.atoi();
      position = bit_text.atoi();
    end
    if (text.len() == 0 || kind < 0) begin
      $fatal(1, "ram_fault item '%s' is not TEXT or TEXT:sa0|sa1|bridge:WORD:BIT", item);
    end
    if (contains(path, text)) begin
      if (word >= 128 || position >= 64 - (kind == BRIDGE ? 1 : 0)) begin
        $fatal(1, "ram_fault item '%s' lies outside the 128x64 %s", item, path);
      end
      if (faults == FAULTS) $fatal(1, "ram_fault: more than %0d faults in %s", FAULTS, path);
      fault_kind[faults] = kind;
      fault_word[faults] = word;
      fault_bit[faults] = position;
      faults++;
      $display("ram_fault: %s takes %s", path, item);
    end
  endtask

  initial begin
    faults = 0;
    path = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", fault_list)) begin
      fault_item = "";
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list.substr(i, i) == ",") begin
          if (fault_item.len() > 0) add_fault(fault_item);
          fault_item = "";
        end else begin
          fault_item = {fault_item, fault_list.substr(i, i)};
        end
      end
    end
  end

  function automatic [63:0] with_faults(input [63:0] stored, input [6:0] address);
    with_faults = stored;
    for (int f = 0; f < faults; f++) begin
      if (int'(address) == fault_word[f]) begin
        if (fault_kind[f] == BRIDGE) begin
          with_faults[fault_bit[f]] = stored[fault_bit[f]] & stored[fault_bit[f] + 1];
          with_faults[fault_bit[f] + 1] = stored[fault_bit[f]] & stored[fault_bit[f] + 1];
        end else begin
          with_faults[fault_bit[f]] = fault_kind[f] == SA1;
        end
      end
    end
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Without ren_in the output keeps its last word, so that Verilator and Icarus runs agree.
  // A read on the edge that writes the same word returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= with_faults(memory[raddr_in], raddr_in);
    end
  end

endmodule
