// placeholder
module iocb_tag_lookup;
endmodule
