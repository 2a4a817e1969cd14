# Takes the clock pin of one spare flop of a DEF off its tie net, which the spare cell check must refuse
/^NETS /,/^END NETS/s/ ( spare_regs_12 CLK )//
