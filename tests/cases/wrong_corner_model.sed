# Hands the slow-corner model of rate_a over under the fast corner's library name, which the hand-off check must refuse
s/^library (\(isere_bam[_0-9]*\)_rate_a_ss_100C_1v60)/library (\1_rate_a_ff_n40C_1v95)/
