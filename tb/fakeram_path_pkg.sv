// Instance-path matching for the SRAM models' +stuck_ram option.
package fakeram_path_pkg;

  // A netlist names the macro by its flattened path: '/' between units, escaped, or with 'u_' ahead of it
  function automatic string plain(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") result = {result, "."};
      else if (path[i] != "\\" && path[i] != " ") result = {result, string'(path[i])};
    end
    return result;
  endfunction

  function automatic bit same_instance(string here, string wanted);
    if (here == wanted) return 1'b1;
    for (int i = 1; i < wanted.len(); i++) begin
      if (wanted[i-1] == "." && here == {wanted.substr(0, i - 1), "u_", wanted.substr(i, wanted.len() - 1)}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // +stuck_ram=PATH holds bit 0 of that instance's reads at zero, to test BIST
  function automatic bit stuck_here(string here);
    string wanted;
    if (!$value$plusargs("stuck_ram=%s", wanted)) return 1'b0;
    return same_instance(plain(here), plain(wanted));
  endfunction

endpackage
