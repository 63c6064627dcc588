s/{8{lookup_write_way\[way\] | lookup_store_enable\[way\]}}/{8{1'b1}}/
