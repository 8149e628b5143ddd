// Stage-2 checker reference model

`timescale 1ns/1ps

package reference_model;

    localparam bit [2:0] VERDICT_OK = 3'd0;
    localparam bit [2:0] VERDICT_TRANSLATION = 3'd1;
    localparam bit [2:0] VERDICT_PERMISSION = 3'd2;
    localparam bit [2:0] VERDICT_OWNERSHIP = 3'd3;
    localparam bit [2:0] VERDICT_ABORT = 3'd4;
    localparam bit [2:0] VERDICT_DISABLED = 3'd5;

    localparam bit [1:0] READ_OKAY = 2'd0;
    localparam bit [1:0] READ_SLVERR = 2'd1;
    localparam bit [1:0] READ_DECERR = 2'd2;
    localparam bit [1:0] READ_NO_LAST = 2'd3;

    localparam bit [2:0] STATE_FREE = 3'd0;
    localparam bit [2:0] STATE_OWNED = 3'd1;
    localparam bit [2:0] STATE_READ_ONLY = 3'd2;
    localparam bit [2:0] STATE_HOST = 3'd3;

    // One expected outcome of a lookup
    typedef struct packed {
        logic [63:0]  response;
        logic         fault;
        logic [127:0] record;
    } answer_t;

    class model;

        // Memory image, 8-byte words keyed by address bits 47:3
        static bit [63:0] image [bit [44:0]];
        static bit [63:0] image_before [bit [44:0]];
        static bit        before_valid = 1'b0;

        // Reads that fail, keyed by the exact read address
        static bit [1:0] read_error [bit [47:0]];

        // Ownership table base that the walker uses
        static bit [47:0] owner_base = 48'h0;

        // Count of stage-2 table pages handed out
        static int unsigned tables_made = 0;

        // Put random bits into fields that the block must ignore
        static bit noise = 1'b1;

        static function bit [63:0] read_word(bit from_before, bit [47:0] address);
            bit [44:0] key;
            key = address[47:3];
            if (from_before && before_valid) begin
                if (image_before.exists(key))
                    return image_before[key];
                return 64'h0;
            end
            if (image.exists(key))
                return image[key];
            return 64'h0;
        endfunction

        static function void write_word(bit [47:0] address, bit [63:0] value);
            image[address[47:3]] = value;
        endfunction

        // Return the aligned 16-byte line that holds an address
        static function bit [127:0] read_line(bit [47:0] address);
            bit [47:0] base;
            base = {address[47:4], 4'h0};
            return {read_word(1'b0, base + 48'd8), read_word(1'b0, base)};
        endfunction

        static function bit [1:0] error_at(bit [47:0] address);
            if (read_error.exists(address))
                return read_error[address];
            return READ_OKAY;
        endfunction

        // Keep the image as it is now, so that answers from before a change can be given
        static function void snapshot();
            image_before = image;
            before_valid = 1'b1;
        endfunction

        static function void drop_snapshot();
            image_before.delete();
            before_valid = 1'b0;
        endfunction

        // Stage-2 table index of an IPA page at one level
        static function bit [8:0] table_index(bit [35:0] ipa_page, int level);
            case (level)
                0: return ipa_page[35:27];
                1: return ipa_page[26:18];
                2: return ipa_page[17:9];
                default: return ipa_page[8:0];
            endcase
        endfunction

        static function bit [47:0] descriptor_at(bit [35:0] table_page, bit [35:0] ipa_page, int level);
            return {table_page, 12'h0} + {36'h0, table_index(ipa_page, level), 3'b000};
        endfunction

        static function bit [47:0] record_address(bit [47:0] base, bit [35:0] page);
            return base + {10'h0, page, 2'b00};
        endfunction

        static function bit [63:0] response_word(bit [35:0] page, bit [2:0] verdict, bit [7:0] tag);
            return {16'h0, tag, 1'b0, verdict, page};
        endfunction

        static function bit [127:0] fault_word(bit [35:0] ipa_page, bit [35:0] page, bit [15:0] vmid,
                                                  bit [7:0] tag, bit [1:0] lane, bit [1:0] access,
                                                  bit [2:0] verdict, bit [1:0] level);
            return {23'h0, level, verdict, access, lane, tag, vmid, page, ipa_page};
        endfunction

        // Expected outcome of one lookup. The stage-2 tables and the ownership
        // table can each be read from the image before the last change.
        static function answer_t evaluate(bit [127:0] request, bit [1:0] lane, bit enabled,
                                             bit stage2_before, bit owner_before);
            answer_t    answer;
            bit [35:0]  ipa_page;
            bit [15:0]  vmid;
            bit [35:0]  table_page;
            bit [1:0]   access;
            bit [7:0]   tag;
            bit         write_access;
            bit [63:0]  descriptor;
            bit [47:0]  address;
            bit [1:0]   error;
            bit [35:0]  page;
            bit [31:0]  record;
            bit [1:0]   state;
            bit         allowed;
            int         level;

            ipa_page = request[47:12];
            vmid = request[63:48];
            table_page = request[99:64];
            access = request[101:100];
            tag = request[111:104];
            write_access = (access != 2'd0);
            answer = '0;

            if (!enabled) begin
                answer.response = response_word(36'h0, VERDICT_DISABLED, tag);
                return answer;
            end

            // walk the four levels
            page = 36'h0;
            descriptor = 64'h0;
            for (level = 0; level < 4; level++) begin
                address = descriptor_at(table_page, ipa_page, level);
                error = error_at(address);
                if (error != READ_OKAY) begin
                    answer.response = response_word(36'h0, VERDICT_ABORT, tag);
                    answer.fault = 1'b1;
                    answer.record = fault_word(ipa_page, 36'h0, vmid, tag, lane, access, VERDICT_ABORT, level[1:0]);
                    return answer;
                end
                descriptor = read_word(stage2_before, address);
                if (!descriptor[0] || (!descriptor[1] && (level == 0 || level == 3))) begin
                    answer.response = response_word(36'h0, VERDICT_TRANSLATION, tag);
                    answer.fault = 1'b1;
                    answer.record = fault_word(ipa_page, 36'h0, vmid, tag, lane, access, VERDICT_TRANSLATION, level[1:0]);
                    return answer;
                end
                if (level == 3) begin
                    page = descriptor[47:12];
                    break;
                end
                if (!descriptor[1]) begin
                    if (level == 1)
                        page = {descriptor[47:30], ipa_page[17:0]};
                    else
                        page = {descriptor[47:21], ipa_page[8:0]};
                    break;
                end
                table_page = descriptor[47:12];
            end

            // check the final descriptor's permission
            allowed = write_access ? descriptor[7] : descriptor[6];
            if (!allowed) begin
                answer.response = response_word(page, VERDICT_PERMISSION, tag);
                answer.fault = 1'b1;
                answer.record = fault_word(ipa_page, page, vmid, tag, lane, access, VERDICT_PERMISSION, 2'd0);
                return answer;
            end

            // check the granule record
            address = record_address(owner_base, page);
            error = error_at({address[47:4], 4'h0});
            if (error != READ_OKAY) begin
                answer.response = response_word(36'h0, VERDICT_ABORT, tag);
                answer.fault = 1'b1;
                answer.record = fault_word(ipa_page, page, vmid, tag, lane, access, VERDICT_ABORT, 2'd0);
                return answer;
            end
            descriptor = read_word(owner_before, address);
            record = address[2] ? descriptor[63:32] : descriptor[31:0];
            state = record[17:16];
            if (record[15:0] == vmid && (state == 2'd1 || (state == 2'd2 && !write_access))) begin
                answer.response = response_word(page, VERDICT_OK, tag);
                return answer;
            end
            answer.response = response_word(page, VERDICT_OWNERSHIP, tag);
            answer.fault = 1'b1;
            answer.record = fault_word(ipa_page, page, vmid, tag, lane, access, VERDICT_OWNERSHIP, 2'd0);
            return answer;
        endfunction

        // Table building

        // Spread table pages over every address bit, so that no bit of a table
        // pointer stays constant. The multiplier is odd, so no page repeats.
        // Pages at 0x4_0000_0000 to 0x5_FFFF_FFFF are skipped, because the
        // ownership tables lie there.
        static function bit [35:0] new_table();
            bit [35:0] table_page;
            do begin
                tables_made++;
                table_page = 36'(64'(tables_made) * 64'h9_E377_9B97);
            end while (table_page[35:33] == 3'b010);
            return table_page;
        endfunction

        static function bit [63:0] noise_bits(bit [63:0] mask);
            if (!noise)
                return 64'h0;
            return {$urandom, $urandom} & mask;
        endfunction

        static function bit [63:0] table_descriptor(bit [35:0] next_page);
            return {16'h0, next_page, 12'h003} | noise_bits(64'hFFFF_0000_0000_0FFC);
        endfunction

        static function bit [63:0] leaf_descriptor(bit [35:0] output_page, bit is_page, bit read, bit write);
            return {16'h0, output_page, 4'h0, write, read, 4'h0, is_page, 1'b1}
                 | noise_bits(64'hFFFF_0000_0000_0F3C);
        endfunction

        // Table page used at a level, made on the way down where missing
        static function bit [35:0] table_at(bit [35:0] root, bit [35:0] ipa_page, int level);
            bit [35:0] table_page;
            bit [47:0] address;
            bit [63:0] descriptor;
            table_page = root;
            for (int step = 0; step < level; step++) begin
                address = descriptor_at(table_page, ipa_page, step);
                descriptor = read_word(1'b0, address);
                if (!(descriptor[0] && descriptor[1])) begin
                    descriptor = table_descriptor(new_table());
                    write_word(address, descriptor);
                end
                table_page = descriptor[47:12];
            end
            return table_page;
        endfunction

        static function bit [47:0] descriptor_address(bit [35:0] root, bit [35:0] ipa_page, int level);
            return descriptor_at(table_at(root, ipa_page, level), ipa_page, level);
        endfunction

        static function void set_descriptor(bit [35:0] root, bit [35:0] ipa_page, int level, bit [63:0] descriptor);
            write_word(descriptor_address(root, ipa_page, level), descriptor);
        endfunction

        static function void map_page(bit [35:0] root, bit [35:0] ipa_page, bit [35:0] page, bit read, bit write);
            set_descriptor(root, ipa_page, 3, leaf_descriptor(page, 1'b1, read, write));
        endfunction

        // Map a 1 GB (level 1) or 2 MB (level 2) block; the address bits below
        // the block size are ignored, so they get random values too
        static function void map_block(bit [35:0] root, bit [35:0] ipa_page, int level, bit [35:0] page,
                                          bit read, bit write);
            bit [63:0] descriptor;
            descriptor = leaf_descriptor(page, 1'b0, read, write);
            descriptor = descriptor | noise_bits(level == 1 ? 64'h0000_0000_3FFF_F000 : 64'h0000_0000_001F_F000);
            set_descriptor(root, ipa_page, level, descriptor);
        endfunction

        static function void set_record(bit [35:0] page, bit [15:0] vmid, bit [1:0] state);
            bit [47:0] address;
            bit [63:0] word;
            bit [31:0] record;
            bit [63:0] ignored;
            address = record_address(owner_base, page);
            ignored = noise_bits(64'hFFFC_0000);
            record = {14'h0, state, vmid} | ignored[31:0];
            word = read_word(1'b0, address);
            if (address[2])
                word[63:32] = record;
            else
                word[31:0] = record;
            write_word(address, word);
        endfunction

        // Host page in an ownership bank, line and record slot
        static function bit [35:0] host_page(bit [1:0] bank, bit [7:0] line, bit [1:0] slot, bit [23:0] upper);
            bit [35:0] page;
            page = {upper, 12'h0};
            page[11:4] = line;
            page[1:0] = slot;
            page[3:2] = bank ^ page[13:12];
            return page;
        endfunction

        // IPA page in a TLB bank and set for a VMID
        static function bit [35:0] ipa_in_bank(bit [15:0] vmid, bit [1:0] bank, bit [5:0] set, bit [27:0] upper);
            bit [35:0] ipa_page;
            ipa_page = {upper, 8'h0};
            ipa_page[1:0] = bank ^ vmid[1:0];
            ipa_page[7:2] = set ^ vmid[7:2];
            return ipa_page;
        endfunction

        static function bit [1:0] tlb_bank(bit [35:0] ipa_page, bit [15:0] vmid);
            return ipa_page[1:0] ^ vmid[1:0];
        endfunction

        static function bit [1:0] owner_bank(bit [35:0] page);
            return page[3:2] ^ page[13:12];
        endfunction

        static function bit [127:0] make_request(bit [35:0] ipa_page, bit [15:0] vmid, bit [35:0] root, bit [1:0] access);
            bit [127:0] request;
            request = '0;
            request[47:12] = ipa_page;
            request[63:48] = vmid;
            request[99:64] = root;
            request[101:100] = access;
            if (noise) begin
                request[11:0] = $urandom;
                request[103:102] = $urandom;
                request[127:112] = $urandom;
            end
            return request;
        endfunction

    endclass

endpackage
