// Shared state of the white-box testbench and the watchers it binds into the block
`timescale 1ns/1ps

package mbd_whitebox;
  import mbd_bench::*;

  // Watched instances by kind and path, and whether each one's check has passed
  bit passed [string][string];

  // Requests from the testbench
  event buffers_load;
  event traffic_done;
  event reset_held;
  bit sync_loading = 0;

  // Path of the watched instance, without the testbench and the watcher
  function automatic string owner(string path);
    string prefix = "mbd_whitebox_tb.dut.";
    int last;
    last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    path = path.substr(0, last - 1);
    if (path.len() > prefix.len() && path.substr(0, prefix.len() - 1) == prefix)
      path = path.substr(prefix.len(), path.len() - 1);
    return path;
  endfunction

  function automatic void enlist(string kind, string path);
    passed[kind][path] = 0;
  endfunction

  function automatic void pass(string kind, string path);
    passed[kind][path] = 1;
  endfunction

  // Every instance of the kind that has not passed is an error
  function automatic void report(string kind, string missing);
    bit instances [string];
    int checked = 0;
    if (passed.exists(kind))
      instances = passed[kind];
    if (instances.num() == 0) begin
      fail($sformatf("no %s watched", kind));
      return;
    end
    foreach (instances[path]) begin
      if (instances[path])
        checked++;
      else
        fail($sformatf("%s: %s", path, missing));
    end
    note($sformatf("%0d of %0d %s checked", checked, instances.num(), kind));
  endfunction

endpackage
