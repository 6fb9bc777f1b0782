# port of the patch module, the layout pin that it reads or drives, and how far it reaches
# an input reads the net on its pin before any pin is rewired. an output drives the pin itself, or
# with 'loads' every pin that the net on that pin drives except scan inputs (SI), which stay on the
# net so that the scan chain keeps its order
# port                instance                                  pin  reach
skip_far_qn[0]        u_deskew_reader.skip_far[0]$_SDFF_PP0_    QN
skip_far_qn[1]        u_deskew_reader.skip_far[1]$_SDFF_PP0_    QN
skip_far_qn[2]        u_deskew_reader.skip_far[2]$_SDFF_PP0_    QN
skip_far_qn[3]        u_deskew_reader.skip_far[3]$_SDFF_PP0_    QN
age_qn[0]             u_deskew_reader.mark_age[2]$_SDFF_PP0_    QN
age_qn[1]             u_deskew_reader.mark_age[3]$_SDFF_PP0_    QN
age_qn[2]             u_deskew_reader.mark_age[4]$_SDFF_PP0_    QN
age_qn[3]             u_deskew_reader.mark_age[5]$_SDFF_PP0_    QN
age_qn[4]             u_deskew_reader.mark_age[6]$_SDFF_PP0_    QN
age_qn[5]             u_deskew_reader.mark_age[7]$_SDFF_PP0_    QN
age_qn[6]             u_deskew_reader.mark_age[8]$_SDFF_PP0_    QN
age_qn[7]             u_deskew_reader.mark_age[11]$_SDFF_PP0_   QN
age_qn[8]             u_deskew_reader.mark_age[12]$_SDFF_PP0_   QN
age_qn[9]             u_deskew_reader.mark_age[13]$_SDFF_PP0_   QN
age_qn[10]            u_deskew_reader.mark_age[14]$_SDFF_PP0_   QN
age_qn[11]            u_deskew_reader.mark_age[15]$_SDFF_PP0_   QN
age_qn[12]            u_deskew_reader.mark_age[16]$_SDFF_PP0_   QN
age_qn[13]            u_deskew_reader.mark_age[17]$_SDFF_PP0_   QN
age_qn[14]            u_deskew_reader.mark_age[20]$_SDFF_PP0_   QN
age_qn[15]            u_deskew_reader.mark_age[21]$_SDFF_PP0_   QN
age_qn[16]            u_deskew_reader.mark_age[22]$_SDFF_PP0_   QN
age_qn[17]            u_deskew_reader.mark_age[23]$_SDFF_PP0_   QN
age_qn[18]            u_deskew_reader.mark_age[24]$_SDFF_PP0_   QN
age_qn[19]            u_deskew_reader.mark_age[25]$_SDFF_PP0_   QN
age_qn[20]            u_deskew_reader.mark_age[26]$_SDFF_PP0_   QN
age_qn[21]            u_deskew_reader.mark_age[29]$_SDFF_PP0_   QN
age_qn[22]            u_deskew_reader.mark_age[30]$_SDFF_PP0_   QN
age_qn[23]            u_deskew_reader.mark_age[31]$_SDFF_PP0_   QN
age_qn[24]            u_deskew_reader.mark_age[32]$_SDFF_PP0_   QN
age_qn[25]            u_deskew_reader.mark_age[33]$_SDFF_PP0_   QN
age_qn[26]            u_deskew_reader.mark_age[34]$_SDFF_PP0_   QN
age_qn[27]            u_deskew_reader.mark_age[35]$_SDFF_PP0_   QN
skip_far_eff_qn[0]    u_deskew_reader.skip_far[0]$_SDFF_PP0_    QN   loads
skip_far_eff_qn[1]    u_deskew_reader.skip_far[1]$_SDFF_PP0_    QN   loads
skip_far_eff_qn[2]    u_deskew_reader.skip_far[2]$_SDFF_PP0_    QN   loads
skip_far_eff_qn[3]    u_deskew_reader.skip_far[3]$_SDFF_PP0_    QN   loads
