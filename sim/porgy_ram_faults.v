// Fault option shared by the SRAM simulation models.
module porgy_ram_faults #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32
) (
  input  wire [$clog2(WORDS)-1:0] address,
  input  wire [WIDTH-1:0]         stored,
  output reg  [WIDTH-1:0]         faulty
);

  // FAULTS
  // +ram_fault=ITEM,ITEM,... gives faults to every macro whose hierarchical name contains an
  // item's TEXT. An item is TEXT:KIND:WORD:BIT, or TEXT alone for bit 3 of word 17 stuck at 1. KIND
  // sa0 or sa1 holds the bit on read, and bridge reads BIT and BIT + 1 both as their AND (a short
  // between neighbouring bit lines, which only a checkerboard background shows).
  localparam int FAULTS = 4;                  // most faults in one macro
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
      if (word >= WORDS || position >= WIDTH - (kind == BRIDGE ? 1 : 0)) begin
        $fatal(1, "ram_fault item '%s' lies outside the %0dx%0d %s", item, WORDS, WIDTH, path);
      end
      if (faults == FAULTS) $fatal(1, "ram_fault: more than %0d faults in %s", FAULTS, path);
      fault_kind[faults] = kind;
      fault_word[faults] = word;
      fault_bit[faults] = position;
      faults++;
      $display("ram_fault: %s takes %s", path, item);
    end
  endtask

  // PLUSARG
  // The path drops this instance's own name, so that TEXT and the messages see the macro's path.
  initial begin
    faults = 0;
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.substr(i, i) == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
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

  // READ WORD
  always_comb begin
    faulty = stored;
    for (int f = 0; f < FAULTS; f++) begin
      if (f < faults && int'(address) == fault_word[f]) begin
        if (fault_kind[f] == BRIDGE) begin
          faulty[fault_bit[f]] = stored[fault_bit[f]] & stored[fault_bit[f] + 1];
          faulty[fault_bit[f] + 1] = stored[fault_bit[f]] & stored[fault_bit[f] + 1];
        end else begin
          faulty[fault_bit[f]] = fault_kind[f] == SA1;
        end
      end
    end
  end

endmodule
