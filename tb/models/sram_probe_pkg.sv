// SRAM access probe
//
// The SRAM models report every enabled cycle here, so a testbench can see
// the macros' traffic without hierarchical references into the design.
//
// Each model instance registers itself at time 0 and gets an index into the
// per-instance tables (instance_name, instance_kind, read_count,
// write_count). find_instance("u_offset_map_0.u_macro") returns the index of
// the one instance whose %m name ends with the given text, or -1.
//
// Counting is always on. Records of single accesses are kept only for the
// kinds passed to set_log(kind, 1), because a workload makes millions of
// accesses. A record is one entry at the same
// position of each log_* queue, appended in time order: log_id (instance
// index), log_name (%m of the model), log_stamp ($time of the edge),
// log_write (1 for a write), log_address, and log_data (the write data of a
// write or the word read of a read, zero-extended to 128 bits). The
// testbench reads them and removes them with pop_record() or clear().
//
// The package uses no structs, so that Icarus compiles it as well. Icarus
// takes a package function call as a statement, or a write of a package
// variable, only after import sram_probe_pkg::*, while reads such as
// sram_probe_pkg::log_id.size() work with the prefix.

package sram_probe_pkg;

    localparam int KIND_256X128 = 0;
    localparam int KIND_256X64 = 1;
    localparam int KIND_128X64 = 2;
    localparam int KINDS = 3;

    string           instance_name[$];
    int              instance_kind[$];
    longint unsigned read_count[$];
    longint unsigned write_count[$];

    bit              log_enable[KINDS];
    int              log_id[$];
    string           log_name[$];
    time             log_stamp[$];
    bit              log_write[$];
    int unsigned     log_address[$];
    logic [127:0]    log_data[$];

    // Register a model instance
    function automatic int register_instance(int kind, string name);
        instance_name.push_back(name);
        instance_kind.push_back(kind);
        read_count.push_back(0);
        write_count.push_back(0);
        return instance_name.size() - 1;
    endfunction

    // Find an instance by the end of its name
    function automatic int find_instance(string tail);
        int found;
        found = -1;
        foreach (instance_name[index]) begin
            string name;
            name = instance_name[index];
            if (name.len() >= tail.len()) begin
                if (name.substr(name.len() - tail.len(), name.len() - 1) == tail) begin
                    if (found != -1) begin
                        return -1;
                    end
                    found = index;
                end
            end
        end
        return found;
    endfunction

    // Turn the log of one kind on or off
    function automatic void set_log(int kind, bit enable);
        log_enable[kind] = enable;
    endfunction

    // Count an access and log it if asked
    function automatic void record(int id, bit write, int unsigned address, logic [127:0] data);
        int kind;
        kind = instance_kind[id];
        if (write) begin
            write_count[id] = write_count[id] + 1;
        end
        else begin
            read_count[id] = read_count[id] + 1;
        end
        if (log_enable[kind]) begin
            log_id.push_back(id);
            log_name.push_back(instance_name[id]);
            log_stamp.push_back($time);
            log_write.push_back(write);
            log_address.push_back(address);
            log_data.push_back(data);
        end
    endfunction

    // Clear the counters and the log
    function automatic void clear();
        foreach (read_count[index]) begin
            read_count[index] = 0;
            write_count[index] = 0;
        end
        log_id.delete();
        log_name.delete();
        log_stamp.delete();
        log_write.delete();
        log_address.delete();
        log_data.delete();
    endfunction

    // Remove the oldest record
    function automatic void pop_record();
        if (log_id.size() > 0) begin
            void'(log_id.pop_front());
            void'(log_name.pop_front());
            void'(log_stamp.pop_front());
            void'(log_write.pop_front());
            void'(log_address.pop_front());
            void'(log_data.pop_front());
        end
    endfunction

endpackage
