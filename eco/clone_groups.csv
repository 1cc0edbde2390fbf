register,copies,bits,reason
u_walker.walk_col_copy,16,4,group column compared in all 128 range-table entries, 8 for each copy. The compare paths have large slack, so timing-driven cloning would never split them
u_walker.walk_row_copy,16,4,group row compared in all 128 range-table entries, 8 for each copy, for the same reason as the column
u_walker.table_data_copy,8,18,range-table write data reaches every entry's data input, 16 entries for each copy
u_walker.feature_bank_copy,3,1,front feature bank select of the 61-bit record multiplexer, 21 record bits for each copy
u_bcast.read_bank_copy,3,1,front edge bank select of the 46-bit record multiplexer at the root register, 16 record bits for each copy
u_fmt.half_select_copy,4,4,word-half and buffer select of the 64-bit beat multiplexer, 16 multiplexer bits for each copy
u_tile_wr.tone_copy,8,1,active tone at the tile-buffer write data, one XOR for each of 16 word bits for each copy, added by the release 1.2 ECO
