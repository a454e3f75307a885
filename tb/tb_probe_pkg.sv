// Macro accesses published by the simulation models for the bench
package tb_probe_pkg;

  // Times of K-ring macro reads of word 31 (address % 32 == 31)
  realtime k_word31_read_time[$];

  // Addresses and times of output-buffer macro writes
  int unsigned obuf_write_addr[$];
  realtime obuf_write_time[$];

  // Record a K-ring read of word 31
  function automatic void record_k_word31_read();
    k_word31_read_time.push_back($realtime);
  endfunction

  // Record an output-buffer write
  function automatic void record_obuf_write(input int unsigned address);
    obuf_write_addr.push_back(address);
    obuf_write_time.push_back($realtime);
  endfunction

endpackage
