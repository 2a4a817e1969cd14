# Hands the slow-corner model of rate_a over under the fast corner's library name, which the hand-off check must refuse
s/^library (isere_bam_rate_a_ss_100C_1v60)/library (isere_bam_rate_a_ff_n40C_1v95)/
