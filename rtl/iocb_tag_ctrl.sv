// placeholder
module iocb_tag_ctrl;
endmodule
