// Core control: command table, slot manager, reorder tracker and packer
module cra_core
    import cra_pkg::*;
(
    input  logic                  clk_core,
    input  logic                  reset_core,
    input  logic                  block_core,

    // command port
    input  logic                  cmd_valid,
    output logic                  cmd_ready,
    input  logic [63:0]           cmd_data,

    // header handshake with the ingress ports
    input  logic [PORTS-1:0]      hdr_req,
    input  logic [PORTS-1:0][5:0] hdr_tag,
    input  logic [PORTS-1:0][5:0] hdr_index,
    input  logic [PORTS-1:0]      hdr_flip,
    output logic [PORTS-1:0]      hdr_ack,
    output logic [PORTS-1:0]      hdr_accept,
    output logic [PORTS-1:0][5:0] hdr_slot,

    // write arbiter
    input  logic                  chunk_done,
    input  logic [5:0]            chunk_done_slot,

    // chunk buffer read
    output logic                  read_valid,
    output logic [5:0]            read_slot,
    output logic [3:0]            read_beat,
    output logic [1:0]            read_bank,
    input  logic                  read_data_valid,
    input  logic [255:0]          read_data,

    // host queue
    output logic                  host_push,
    output logic [511:0]          host_line,
    output logic [63:0]           host_line_keep,
    output logic [5:0]            host_line_tag,
    output logic [14:0]           host_line_addr,
    output logic                  host_line_sop,
    output logic                  host_line_eop,
    input  logic                  host_credit,

    // completion queue
    output logic                  completion_push,
    output logic [127:0]          completion_entry,
    input  logic                  completion_credit,

    // configuration from the event counters
    input  logic [31:0]           timeout_limit,
    input  logic                  tag_clear_valid,
    input  logic [5:0]            tag_clear_tag,

    // events and status
    output logic                  count_unknown_tag,
    output logic                  count_index_range,
    output logic                  count_repeat,
    output logic                  count_late,
    output logic                  count_tag_busy,
    output logic                  count_reserved,
    output logic                  count_timeout,
    output logic [6:0]            free_slots,
    output logic [6:0]            free_credits,
    output logic [6:0]            open_commands
);

    // command state
    logic [TAGS-1:0]      command_open;
    logic [TAGS-1:0]      command_dead;
    logic [TAGS-1:0]      command_live;
    logic [TAGS-1:0]      command_closing;
    logic [TAGS-1:0][5:0] last_index;
    logic [TAGS-1:0]      command_ready;
    logic [TAGS-1:0]      command_ended;

    // operations of the command table
    logic       operation_valid;
    logic [1:0] operation_kind;
    logic [5:0] operation_tag;
    logic [5:0] applied_tag;
    logic       admit_valid;
    logic       admit_pending;
    logic [1:0] admit_credits;
    logic       pool_take;
    logic       admit_size;
    logic       admit_aligned;
    logic       admit_single;
    logic       operation_expire;
    logic       expire_valid;
    logic [SPAN-1:0] expire_complete;

    // slot events
    logic             assign_valid;
    logic [SLOTS-1:0] assign_slot;
    logic [5:0]       assign_tag;
    logic [2:0]       assign_position;
    logic             assign_flip;
    logic             orphan_done;
    logic             sent_valid;
    logic [5:0]       sent_tag;
    logic [5:0]       sent_slot;
    logic [2:0]       sent_position;
    logic             sent_entering;
    logic [SLOTS-1:0] release_mask;
    logic [3:0]       release_count;

    // timeout scanner
    logic [5:0] scan_tag;
    logic       scan_busy_tracker;
    logic       scan_busy_packer;

    // scheduling
    logic        context_select;
    logic        context_write;
    logic [5:0]  context_tag;
    logic [23:0] context_data;
    logic [2:0]  packer_entries;
    logic        record_valid;
    logic [5:0]  record_tag;
    logic [5:0]  record_slot0;
    logic [5:0]  record_slot1;
    logic        record_flip0;
    logic        record_flip1;
    logic [5:0]  record_chunk;
    logic [1:0]  record_kind;
    logic        record_size;
    logic        record_aligned;
    logic        record_last;
    logic        record_entering;
    logic [5:0]  record_last_index;
    logic        end_valid;
    logic [5:0]  end_tag;
    logic        end_timeout;
    logic        end_take;
    logic        end_room;

    cra_command_table u_commands (
        .clk_core           (clk_core),
        .reset_core         (reset_core),
        .block_core         (block_core),
        .cmd_valid          (cmd_valid),
        .cmd_ready          (cmd_ready),
        .cmd_data           (cmd_data),
        .completion_push    (completion_push),
        .completion_entry   (completion_entry),
        .completion_credit  (completion_credit),
        .timeout_limit      (timeout_limit),
        .free_credits       (free_credits),
        .command_closing    (command_closing),
        .accept_valid       (assign_valid),
        .accept_tag         (assign_tag),
        .command_ready      (command_ready),
        .command_ended      (command_ended),
        .expire_valid       (expire_valid),
        .end_room           (end_room),
        .record_chunk       (record_chunk),
        .record_kind        (record_kind),
        .record_size        (record_size),
        .record_aligned     (record_aligned),
        .record_last_index  (record_last_index),
        .context_select     (context_select),
        .context_write      (context_write),
        .context_tag        (context_tag),
        .scan_busy          (scan_busy_tracker || scan_busy_packer),
        .end_valid          (end_valid),
        .end_tag            (end_tag),
        .end_timeout        (end_timeout),
        .end_take           (end_take),
        .operation_valid    (operation_valid),
        .operation_kind     (operation_kind),
        .operation_tag      (operation_tag),
        .applied_tag        (applied_tag),
        .admit_valid        (admit_valid),
        .admit_pending      (admit_pending),
        .admit_credits      (admit_credits),
        .pool_take          (pool_take),
        .admit_size         (admit_size),
        .admit_aligned      (admit_aligned),
        .admit_single       (admit_single),
        .operation_expire   (operation_expire),
        .command_open       (command_open),
        .command_dead       (command_dead),
        .command_live       (command_live),
        .last_index         (last_index),
        .scan_tag           (scan_tag),
        .context_data       (context_data),
        .count_tag_busy     (count_tag_busy),
        .count_reserved     (count_reserved),
        .count_timeout      (count_timeout),
        .open_commands      (open_commands)
    );

    cra_slot_manager u_slots (
        .clk_core           (clk_core),
        .reset_core         (reset_core),
        .hdr_req            (hdr_req),
        .hdr_tag            (hdr_tag),
        .hdr_index          (hdr_index),
        .hdr_flip           (hdr_flip),
        .hdr_ack            (hdr_ack),
        .hdr_accept         (hdr_accept),
        .hdr_slot           (hdr_slot),
        .command_open       (command_open),
        .command_dead       (command_dead),
        .command_ended      (command_ended),
        .last_index         (last_index),
        .operation_expire   (operation_expire),
        .operation_tag      (operation_tag),
        .applied_tag        (applied_tag),
        .admit_valid        (admit_valid),
        .admit_pending      (admit_pending),
        .admit_credits      (admit_credits),
        .pool_take          (pool_take),
        .expire_valid       (expire_valid),
        .expire_complete    (expire_complete),
        .tag_clear_valid    (tag_clear_valid),
        .tag_clear_tag      (tag_clear_tag),
        .sent_valid         (sent_valid),
        .sent_tag           (sent_tag),
        .sent_position      (sent_position),
        .sent_entering      (sent_entering),
        .orphan_done        (orphan_done),
        .release_mask       (release_mask),
        .release_count      (release_count),
        .assign_valid       (assign_valid),
        .assign_slot        (assign_slot),
        .assign_tag         (assign_tag),
        .assign_position    (assign_position),
        .assign_flip        (assign_flip),
        .command_closing    (command_closing),
        .free_slots         (free_slots),
        .free_credits       (free_credits),
        .count_unknown_tag  (count_unknown_tag),
        .count_index_range  (count_index_range),
        .count_repeat       (count_repeat),
        .count_late         (count_late)
    );

    cra_reorder_tracker u_tracker (
        .clk_core           (clk_core),
        .reset_core         (reset_core),
        .assign_valid       (assign_valid),
        .assign_slot        (assign_slot),
        .assign_tag         (assign_tag),
        .assign_position    (assign_position),
        .assign_flip        (assign_flip),
        .chunk_done         (chunk_done),
        .chunk_done_slot    (chunk_done_slot),
        .orphan_done        (orphan_done),
        .sent_valid         (sent_valid),
        .sent_tag           (sent_tag),
        .sent_slot          (sent_slot),
        .sent_position      (sent_position),
        .operation_valid    (operation_valid),
        .operation_kind     (operation_kind),
        .operation_tag      (operation_tag),
        .admit_size         (admit_size),
        .admit_aligned      (admit_aligned),
        .admit_single       (admit_single),
        .expire_valid       (expire_valid),
        .expire_complete    (expire_complete),
        .command_live       (command_live),
        .last_index         (last_index),
        .packer_entries     (packer_entries),
        .end_take           (end_take),
        .end_room           (end_room),
        .record_valid       (record_valid),
        .record_tag         (record_tag),
        .record_slot0       (record_slot0),
        .record_slot1       (record_slot1),
        .record_flip0       (record_flip0),
        .record_flip1       (record_flip1),
        .record_chunk       (record_chunk),
        .record_kind        (record_kind),
        .record_size        (record_size),
        .record_aligned     (record_aligned),
        .record_last        (record_last),
        .record_entering    (record_entering),
        .record_last_index  (record_last_index),
        .context_select     (context_select),
        .context_write      (context_write),
        .context_tag        (context_tag),
        .command_ready      (command_ready),
        .command_ended      (command_ended),
        .release_mask       (release_mask),
        .release_count      (release_count),
        .scan_tag           (scan_tag),
        .scan_busy          (scan_busy_tracker)
    );

    cra_packer u_packer (
        .clk_core           (clk_core),
        .reset_core         (reset_core),
        .record_valid       (record_valid),
        .record_tag         (record_tag),
        .record_slot0       (record_slot0),
        .record_slot1       (record_slot1),
        .record_flip0       (record_flip0),
        .record_flip1       (record_flip1),
        .record_chunk       (record_chunk),
        .record_kind        (record_kind),
        .record_size        (record_size),
        .record_aligned     (record_aligned),
        .record_last        (record_last),
        .record_entering    (record_entering),
        .context_data       (context_data),
        .entries            (packer_entries),
        .read_valid         (read_valid),
        .read_slot          (read_slot),
        .read_beat          (read_beat),
        .read_bank          (read_bank),
        .read_data_valid    (read_data_valid),
        .read_data          (read_data),
        .host_push          (host_push),
        .host_line          (host_line),
        .host_line_keep     (host_line_keep),
        .host_line_tag      (host_line_tag),
        .host_line_addr     (host_line_addr),
        .host_line_sop      (host_line_sop),
        .host_line_eop      (host_line_eop),
        .host_credit        (host_credit),
        .sent_valid         (sent_valid),
        .sent_tag           (sent_tag),
        .sent_slot          (sent_slot),
        .sent_position      (sent_position),
        .sent_entering      (sent_entering),
        .expire_valid       (expire_valid),
        .expire_tag         (applied_tag),
        .end_valid          (end_valid),
        .end_tag            (end_tag),
        .end_timeout        (end_timeout),
        .end_take           (end_take),
        .scan_tag           (scan_tag),
        .scan_busy          (scan_busy_packer)
    );

endmodule
