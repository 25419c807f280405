module xc_sched_arbiter_tb;
  import xc_pkg::*;

  localparam int SLACK_BITS = 3;
  localparam int NUM_PAIRS = NUM_OUTPUTS * (NUM_OUTPUTS - 1) / 2;
  localparam int VECTORS = 200000;

  logic [3:0]                           rotation;
  logic [NUM_TERMS-1:0]                 request;
  logic [NUM_TERMS-1:0][SLACK_BITS-1:0] slack;
  logic [NUM_TERMS-1:0][2:0]            bank;
  logic [NUM_TERMS-1:0]                 grant;
  logic [NUM_PAIRS-1:0]                 link_same;
  logic [NUM_PAIRS-1:0]                 link_flip;
  logic [NUM_OUTPUTS-1:0]               swap;

  xc_sched_arbiter #(
    .SLACK_BITS (SLACK_BITS)
  ) u_arbiter (
    .rotation  (rotation),
    .request   (request),
    .slack     (slack),
    .bank      (bank),
    .grant     (grant),
    .link_same (link_same),
    .link_flip (link_flip)
  );

  xc_sched_colour u_colour (
    .link_same (link_same),
    .link_flip (link_flip),
    .swap      (swap)
  );

  // REFERENCE
  // Each bank takes its two requests of smallest (slack, (term - S) mod 16)
  function automatic logic [NUM_TERMS-1:0] expected_grant();
    logic [NUM_TERMS-1:0] result;
    result = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      int taken;
      taken = 0;
      for (int level = 0; level < (1 << SLACK_BITS); level++) begin
        for (int offset = 0; offset < NUM_TERMS; offset++) begin
          int j;
          j = (int'(rotation) + offset) % NUM_TERMS;
          if (request[j] && bank[j] == 3'(b) && slack[j] == SLACK_BITS'(level) && taken < 2) begin
            result[j] = 1'b1;
            taken++;
          end
        end
      end
    end
    return result;
  endfunction

  // Groups are searched from the lowest output, which reads term 0 first
  function automatic logic [NUM_OUTPUTS-1:0] expected_swap(input logic [NUM_TERMS-1:0] granted, output int largest);
    logic [NUM_OUTPUTS-1:0] value;
    logic [NUM_OUTPUTS-1:0] known;
    int stack[$];
    value = '0;
    known = '0;
    largest = 0;
    for (int root = 0; root < NUM_OUTPUTS; root++) begin
      int size;
      if (known[root]) continue;
      known[root] = 1'b1;
      stack.push_back(root);
      size = 0;
      while (stack.size() > 0) begin
        int node;
        node = stack.pop_back();
        size++;
        for (int a = 2 * node; a < 2 * node + 2; a++) begin
          for (int c = 0; c < NUM_TERMS; c++) begin
            if (granted[a] && granted[c] && c / 2 != node && bank[a] == bank[c]) begin
              logic next;
              next = value[node] ^ 1'b1 ^ a[0] ^ c[0];
              if (!known[c / 2]) begin
                known[c / 2] = 1'b1;
                value[c / 2] = next;
                stack.push_back(c / 2);
              end else if (value[c / 2] != next) begin
                $error("reference colouring failed");
              end
            end
          end
        end
      end
      if (size > largest) largest = size;
    end
    return value;
  endfunction

  // STIMULUS
  // Banks are drawn from a few patterns: uniform, clustered on one or two
  // banks, and rings in which each output's terms sit on neighbouring banks
  task automatic draw();
    int pattern;
    int order[NUM_OUTPUTS];
    pattern = $urandom_range(0, 4);
    rotation = 4'($urandom);
    for (int o = 0; o < NUM_OUTPUTS; o++) order[o] = o;
    order.shuffle();
    for (int j = 0; j < NUM_TERMS; j++) begin
      slack[j] = SLACK_BITS'($urandom);
      case (pattern)
        0: bank[j] = 3'($urandom);
        1: bank[j] = 3'($urandom_range(0, 1));
        2: bank[j] = 3'(order[j / 2] + j % 2);
        3: bank[j] = 3'($urandom_range(0, 2) == 0 ? $urandom : order[j / 2] + j % 2);
        default: bank[j] = 3'd5;
      endcase
      request[j] = $urandom_range(0, 9) != 0;
    end
  endtask

  int errors = 0;
  int full_frames = 0;
  int whole_groups = 0;

  initial begin
    for (int n = 0; n < VECTORS; n++) begin
      logic [NUM_TERMS-1:0] want_grant;
      logic [NUM_OUTPUTS-1:0] want_swap;
      int largest;
      draw();
      #1;
      want_grant = expected_grant();
      want_swap = expected_swap(want_grant, largest);
      if (grant != want_grant || swap != want_swap) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: rotation %0d request %h grant %h want %h swap %b want %b",
                   n, rotation, request, grant, want_grant, swap, want_swap);
        end
      end
      if (grant == '1) full_frames++;
      if (largest == NUM_OUTPUTS) whole_groups++;
    end
    $display("%0d vectors, %0d full frames, %0d with all outputs in one group, %0d errors",
             VECTORS, full_frames, whole_groups, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
