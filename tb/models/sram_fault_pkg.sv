`timescale 1ns/1ps

// Fault and check settings shared by every instance of the SRAM model.
package sram_fault_pkg;

    string stuck_paths [$];     // instance path substrings
    int    stuck_addr  = 0;
    int    stuck_bit   = -1;    // -1 for no stuck bit
    bit    stuck_value = 1'b0;
    string stuck_port  = "";    // "A" or "B": only that port's read data, "" for the cell
    int    revision    = 0;     // bumped at every change so instances re-evaluate
    bit    access_check = 1'b1;

    // One stuck cell, at the same word and bit, in every instance whose path holds PATH.
    function automatic void set_stuck(string path, int address, int bit_index, bit value);
        stuck_paths.delete();
        stuck_paths.push_back(path);
        stuck_addr  = address;
        stuck_bit   = bit_index;
        stuck_value = value;
        stuck_port  = "";
        revision++;
    endfunction

    // One stuck bit on the read data of one port, with the cell itself intact.
    function automatic void set_stuck_read(string path, string port, int address, int bit_index, bit value);
        set_stuck(path, address, bit_index, value);
        stuck_port = port;
    endfunction

    function automatic void add_stuck(string path);
        stuck_paths.push_back(path);
        revision++;
    endfunction

    function automatic void clear_stuck();
        stuck_paths.delete();
        stuck_bit  = -1;
        stuck_port = "";
        revision++;
    endfunction

    function automatic bit is_stuck(string path);
        foreach (stuck_paths[i])
            if (path_matches(path, stuck_paths[i]))
                return 1'b1;
        return 1'b0;
    endfunction

    // Netlists name an instance by its flattened RTL path, with escapes and
    // an extra "u_" for each level that synthesis folded in, so paths are
    // compared without instance prefixes, separators and escapes.
    function automatic string plain_path(string path);
        string result;
        result = "";
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == "u" && i + 1 < path.len() && path[i + 1] == "_" && (i == 0 || path[i - 1] inside {".", "_", "\\", " "}))
                i++;
            else if (!(path[i] inside {".", "_", "\\", " "}))
                result = {result, path.substr(i, i)};
        end
        return result;
    endfunction

    function automatic bit path_matches(string path, string part);
        string whole;
        string piece;
        whole = plain_path(path);
        piece = plain_path(part);
        if (piece.len() == 0 || piece.len() > whole.len())
            return 1'b0;
        for (int i = 0; i + piece.len() <= whole.len(); i++)
            if (whole.substr(i, i + piece.len() - 1) == piece)
                return 1'b1;
        return 1'b0;
    endfunction

endpackage
