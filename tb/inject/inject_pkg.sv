// Random source and totals shared by every injecting synchronizer
package inject_pkg;

  int unsigned percent = 50;
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;
  bit configured = 0;
  int instances = 0;
  longint unsigned changes = 0;
  longint unsigned delayed = 0;

  function automatic void configure();
    int unsigned seed = 1;
    if (configured) return;
    configured = 1;
    void'($value$plusargs("inject_percent=%d", percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject_seed=%d", seed));
    if (percent > 100) percent = 100;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (state == 0) state = 1;
    $display("INJECT synchronizer delay: %0d%% of input changes, seed %0d", percent, seed);
  endfunction

  // xorshift64, so every simulator draws the same sequence
  function automatic bit delay_change();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    changes++;
    if ((state % 100) < percent) begin
      delayed++;
      return 1;
    end
    return 0;
  endfunction

endpackage
