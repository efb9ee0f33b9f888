// Lane constants

package dict_lane_pkg;

    // sort network width, 2, 4 or 8 only
    parameter int NET_WIDTH = 2;

    // input word fields
    localparam int WORD_WIDTH = 128;
    localparam int WORD_BYTES_MSB = 111;
    localparam int WORD_BYTES_LSB = 0;
    localparam int WORD_LENGTH_MSB = 115;
    localparam int WORD_LENGTH_LSB = 112;
    localparam int WORD_COLUMN_MSB = 118;
    localparam int WORD_COLUMN_LSB = 116;
    localparam int WORD_CLOSE_BIT = 119;
    localparam int STRING_BYTES = 14;
    localparam int MAX_LENGTH = 14;

    // key fields inside the front and in the heap, laid out as the word
    localparam int KEY_WIDTH = 116;
    localparam int KEY_LENGTH_MSB = 115;
    localparam int KEY_LENGTH_LSB = 112;
    localparam int KEY_BYTES_MSB = 111;
    localparam int KEY_BYTES_LSB = 0;

    // sort key fields of insert_key, bytes before length
    localparam int SORT_KEY_BYTES_MSB = 115;
    localparam int SORT_KEY_BYTES_LSB = 4;
    localparam int SORT_KEY_LENGTH_MSB = 3;
    localparam int SORT_KEY_LENGTH_LSB = 0;

    // dictionary entry and heap word, {12'b0, key}
    localparam int ENTRY_WIDTH = 128;

    // table entry fields
    localparam int TABLE_SETS = 256;
    localparam int TABLE_WAYS = 4;
    localparam int SET_WIDTH = 8;
    localparam int FINGERPRINT_WIDTH = 19;
    localparam int ID_WIDTH = 8;
    localparam int LENGTH_WIDTH = 4;
    localparam int TABLE_VALID_BIT = 31;
    localparam int TABLE_FINGERPRINT_MSB = 30;
    localparam int TABLE_FINGERPRINT_LSB = 12;
    localparam int TABLE_LENGTH_MSB = 11;
    localparam int TABLE_LENGTH_LSB = 8;
    localparam int TABLE_ID_MSB = 7;
    localparam int TABLE_ID_LSB = 0;

    // hash fields of the CRC
    localparam int CRC_SET_MSB = 7;
    localparam int CRC_SET_LSB = 0;
    localparam int CRC_FINGERPRINT_MSB = 26;
    localparam int CRC_FINGERPRINT_LSB = 8;

    // stash of flops
    localparam int STASH_DEPTH = 24;

    // lookup candidates, ways first, then stash entries
    localparam int CANDIDATES = TABLE_WAYS + STASH_DEPTH;

    // Inserts a lookup compares against. At most six older rows sit
    // between a table read and its decision, and the decision stage
    // itself covers the nearest one, so five are needed.
    localparam int FORWARD_DEPTH = 6;

    // input queue
    localparam int INPUT_QUEUE_DEPTH = 16;

    // stripe limits and counter widths
    localparam int MAX_ROWS = 4096;
    localparam int MAX_DISTINCT = 256;
    localparam int ROWS_WIDTH = 13;
    localparam int DISTINCT_WIDTH = 9;
    localparam int ROWS_SATURATED = 8191;

    // flag bit positions in close_flags and done_flags
    localparam int FLAG_WIDTH = 3;
    localparam int FLAG_DISTINCT_OVERFLOW = 0;
    localparam int FLAG_STASH_FULL = 1;
    localparam int FLAG_ROWS_OVERFLOW = 2;

    // result kinds
    localparam logic [1:0] KIND_ENTRY = 2'd0;
    localparam logic [1:0] KIND_IDS = 2'd1;
    localparam logic [1:0] KIND_STATUS = 2'd2;

    // status word fields
    localparam int STATUS_ROWS_MSB = 12;
    localparam int STATUS_ROWS_LSB = 0;
    localparam int STATUS_DISTINCT_MSB = 24;
    localparam int STATUS_DISTINCT_LSB = 16;
    localparam int STATUS_FLAGS_MSB = 34;
    localparam int STATUS_FLAGS_LSB = 32;

endpackage
