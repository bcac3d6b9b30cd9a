// placeholder
module iocb_merge;
endmodule
