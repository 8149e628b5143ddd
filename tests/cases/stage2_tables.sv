// Stage-2 table and ownership table builder for the testbench

`timescale 1ns/1ps

package stage2_tables;

    import reference_model::*;

    localparam bit [47:0] TABLE_BASE = 48'h4000_1234_5000;
    localparam bit [47:0] TABLE_BASE_2 = 48'h5000_0ABC_D000;

    localparam int KIND_OK = 0;
    localparam int KIND_OK_READ = 1;
    localparam int KIND_OWN_FREE = 2;
    localparam int KIND_OWN_HOST = 3;
    localparam int KIND_OWN_OTHER = 4;
    localparam int KIND_OWN_WRITE = 5;
    localparam int KIND_PERM_WRITE = 6;
    localparam int KIND_PERM_READ = 7;
    localparam int KIND_PERM_NONE = 8;
    localparam int KIND_TF_L0 = 9;
    localparam int KIND_TF_L0_BLOCK = 10;
    localparam int KIND_TF_L1 = 11;
    localparam int KIND_TF_L2 = 12;
    localparam int KIND_TF_L3 = 13;
    localparam int KIND_TF_L3_BLOCK = 14;
    localparam int KIND_BLOCK_L1 = 15;
    localparam int KIND_BLOCK_L2 = 16;
    localparam int KIND_ABORT_L0 = 17;
    localparam int KIND_ABORT_L1 = 18;
    localparam int KIND_ABORT_L2 = 19;
    localparam int KIND_ABORT_L3 = 20;
    localparam int KIND_ABORT_LINE = 21;
    localparam int KIND_COUNT = 22;

    typedef struct packed {
        bit [2:0]  vm;
        bit [35:0] ipa_page;
        bit [35:0] page;
        bit [1:0]  access;
    } target_t;

    // Address spaces of the virtual machines, and lookups of each outcome
    class tables;

        static bit [15:0] vm_id [8];
        static bit [35:0] vm_root [8];
        static int        shared_count [8];
        static bit [8:0]  unique_top [8];
        static int        host_count = 0;
        static int        block_count = 0;

        static function void make_vms();
            bit [15:0] ids [8];
            ids = '{16'h0010, 16'h0123, 16'h0A05, 16'h7F3E, 16'h2B6A, 16'h05C1, 16'h3333, 16'h4C8F};
            model::owner_base = TABLE_BASE;
            for (int vm = 0; vm < 8; vm++) begin
                vm_id[vm] = ids[vm];
                vm_root[vm] = model::new_table();
                shared_count[vm] = 0;
                unique_top[vm] = 9'd16;
            end
        endfunction

        static function bit [127:0] request_for(target_t target);
            return model::make_request(target.ipa_page, vm_id[target.vm], vm_root[target.vm], target.access);
        endfunction

        // Host page with a line tag of its own, spread over every tag bit
        static function bit [35:0] fresh_host(int bank);
            bit [35:0] page;
            page = model::host_page(2'(bank), 8'(host_count), 2'(host_count >> 8),
                                    24'(32'(host_count) * 32'h0093_C467) ^ 24'hA6_5A3C);
            host_count++;
            return page;
        endfunction

        // IPA page in a TLB bank, in the VM's shared region or in a 512 GB region of its own
        static function bit [35:0] fresh_ipa(int vm, int bank, bit own_region);
            bit [35:0] ipa;
            int count;
            if (own_region) begin
                ipa = {unique_top[vm], 27'($urandom)};
                unique_top[vm] = unique_top[vm] + 9'd1;
            end else begin
                count = shared_count[vm];
                shared_count[vm] = count + 1;
                ipa = {9'd1, 9'(vm + 1), 9'(count >> 6), 1'b0, 6'(count), 2'b00};
            end
            ipa[1:0] = 2'(bank) ^ vm_id[vm][1:0];
            return ipa;
        endfunction

        static function bit [1:0] read_error_kind();
            return 2'(1 + $urandom_range(2));
        endfunction

        // Build the tables for one lookup whose outcome is of a given kind
        static function target_t make_target(int kind, int vm, int tlb, int own);
            target_t   target;
            bit [15:0] vmid;
            bit [35:0] root;
            bit [35:0] ipa;
            bit [35:0] page;
            bit [35:0] base;
            bit [63:0] invalid;
            bit [47:0] address;
            vmid = vm_id[vm];
            root = vm_root[vm];
            page = fresh_host(own);
            invalid = {$urandom, $urandom} & ~64'h1;
            target.vm = 3'(vm);
            target.access = 2'($urandom);
            ipa = fresh_ipa(vm, tlb, kind >= KIND_TF_L0 && kind != KIND_TF_L3 && kind != KIND_TF_L3_BLOCK
                                      && kind != KIND_ABORT_L3 && kind != KIND_ABORT_LINE);
            case (kind)
                KIND_OK, KIND_ABORT_LINE: begin
                    model::map_page(root, ipa, page, 1'b1, 1'b1);
                    model::set_record(page, vmid, 2'd1);
                    if (kind == KIND_ABORT_LINE) begin
                        address = model::record_address(model::owner_base, page);
                        model::read_error[{address[47:4], 4'h0}] = read_error_kind();
                    end
                end
                KIND_OK_READ, KIND_OWN_WRITE: begin
                    model::map_page(root, ipa, page, 1'b1, 1'b1);
                    model::set_record(page, vmid, 2'd2);
                    target.access = (kind == KIND_OK_READ) ? 2'd0 : 2'(1 + $urandom_range(2));
                end
                KIND_OWN_FREE, KIND_OWN_HOST: begin
                    model::map_page(root, ipa, page, 1'b1, 1'b1);
                    model::set_record(page, vmid, (kind == KIND_OWN_FREE) ? 2'd0 : 2'd3);
                end
                KIND_OWN_OTHER: begin
                    model::map_page(root, ipa, page, 1'b1, 1'b1);
                    model::set_record(page, vmid ^ 16'h8001, 2'd1);
                end
                KIND_PERM_WRITE: begin
                    model::map_page(root, ipa, page, 1'b1, 1'b0);
                    model::set_record(page, vmid, 2'd1);
                    target.access = 2'(1 + $urandom_range(2));
                end
                KIND_PERM_READ: begin
                    model::map_page(root, ipa, page, 1'b0, 1'b1);
                    model::set_record(page, vmid, 2'd1);
                    target.access = 2'd0;
                end
                KIND_PERM_NONE: begin
                    model::map_page(root, ipa, page, 1'b0, 1'b0);
                    model::set_record(page, vmid, 2'd1);
                end
                KIND_TF_L0: model::write_word(model::descriptor_at(root, ipa, 0), invalid);
                KIND_TF_L0_BLOCK: model::write_word(model::descriptor_at(root, ipa, 0), model::leaf_descriptor(page, 1'b0, 1'b1, 1'b1));
                KIND_TF_L1: model::set_descriptor(root, ipa, 1, invalid);
                KIND_TF_L2: model::set_descriptor(root, ipa, 2, invalid);
                KIND_TF_L3: model::set_descriptor(root, ipa, 3, invalid);
                KIND_TF_L3_BLOCK: model::set_descriptor(root, ipa, 3, model::leaf_descriptor(page, 1'b0, 1'b1, 1'b1));
                KIND_BLOCK_L1: begin
                    base = {18'h2C000 + 18'(block_count), 18'h0};
                    block_count++;
                    ipa[3:2] = 2'(own) ^ ipa[13:12];
                    page = {base[35:18], ipa[17:0]};
                    model::map_block(root, ipa, 1, base, 1'b1, 1'b1);
                    model::set_record(page, vmid, 2'd1);
                end
                KIND_BLOCK_L2: begin
                    base = {27'h6000000 + 27'(block_count), 9'h0};
                    block_count++;
                    ipa[3:2] = 2'(own) ^ base[13:12];
                    page = {base[35:9], ipa[8:0]};
                    model::map_block(root, ipa, 2, base, 1'b1, 1'b1);
                    model::set_record(page, vmid, 2'd1);
                end
                KIND_ABORT_L0: model::read_error[model::descriptor_at(root, ipa, 0)] = read_error_kind();
                KIND_ABORT_L1: model::read_error[model::descriptor_address(root, ipa, 1)] = read_error_kind();
                KIND_ABORT_L2: model::read_error[model::descriptor_address(root, ipa, 2)] = read_error_kind();
                KIND_ABORT_L3: begin
                    model::map_page(root, ipa, page, 1'b1, 1'b1);
                    model::set_record(page, vmid, 2'd1);
                    model::read_error[model::descriptor_address(root, ipa, 3)] = read_error_kind();
                end
                default: $fatal(1, "BENCH FAIL unknown target kind %0d", kind);
            endcase
            target.ipa_page = ipa;
            target.page = page;
            return target;
        endfunction

        // OK lookup in a chosen TLB set and ownership line
        static function target_t make_placed(int vm, int tlb, int set, int own, int line, int slot, bit [27:0] ipa_upper,
                                                bit [23:0] host_upper, bit [1:0] state = 2'd1, bit write = 1'b1);
            target_t target;
            target.vm = 3'(vm);
            target.ipa_page = model::ipa_in_bank(vm_id[vm], 2'(tlb), 6'(set), ipa_upper);
            target.page = model::host_page(2'(own), 8'(line), 2'(slot), host_upper);
            target.access = 2'($urandom);
            if (!write || state == 2'd2)
                target.access = 2'd0;
            model::map_page(vm_root[vm], target.ipa_page, target.page, 1'b1, write);
            model::set_record(target.page, vm_id[vm], state);
            return target;
        endfunction

        static function target_t with_access(target_t target);
            target_t copy;
            copy = target;
            if (copy.access != 2'd0)
                copy.access = 2'(1 + $urandom_range(2));
            return copy;
        endfunction

        // Host page that a target translates to now
        static function bit [35:0] current_page(target_t target);
            answer_t answer;
            answer = model::evaluate(request_for(target), 2'd0, 1'b1, 1'b0, 1'b0);
            return answer.response[35:0];
        endfunction

    endclass

endpackage
