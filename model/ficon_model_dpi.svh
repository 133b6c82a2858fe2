import "DPI-C" function int    fm_create(input int variant, input int window);
import "DPI-C" function int    fm_channel_iu(input int h, input bit [319:0] words, input int bytes);
import "DPI-C" function int    fm_backend_dispatch(input int h, input bit [255:0] rec);
import "DPI-C" function int    fm_backend_completion(input int h, input bit [95:0] cpl);
import "DPI-C" function int    fm_channel_outbound(input int h, input bit [127:0] words, input int bytes);
import "DPI-C" function int    fm_engine_record(input int h, input bit [255:0] rec);
import "DPI-C" function int    fm_backend_execute(input int h, input bit [95:0] cpl);
import "DPI-C" function void   fm_watch_dispatch(input int h);
import "DPI-C" function void   fm_watch_backend(input int h);
import "DPI-C" function int    fm_slice_op(input int h, input bit [159:0] op);
import "DPI-C" function void   fm_watch_delivery(input int h);
import "DPI-C" function void   fm_front_link(input int h, input int up);
import "DPI-C" function void   fm_back_link(input int h, input int up);
import "DPI-C" function int    fm_final(input int h);
import "DPI-C" function string fm_error(input int h);
import "DPI-C" function void   fm_stats(input int h, output longint ccws, output longint dispatches,
                                        output longint statuses, output longint credits);
