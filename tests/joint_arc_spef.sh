#!/bin/sh
# joint_arc.spef from the routed top's SPEF
set -e
spef=$1
out=$2

python3 scripts/cut_spef.py --spef "$spef" --design joint_arc --out "$out" \
  --instance rebuffer1873=rebuffer1873 --instance input1142=input1142 --instance _23193_=u_tied \
  --instance hold5951=hold5951 --instance 'u_regs\.request_write\$_DFFE_PP_=r_write' --port reg_we=reg_we \
  --net reg_we=reg_we --net net1847=net1847 --net net1142=net1142 --net _15715_=tied_y --net net5890=tied_d

python3 scripts/cut_spef.py --spef "$spef" --design joint_arc --out "$out" --append \
  --instance rebuffer1873=rebuffer1873_split --instance input1142=input1142_split --instance _23193_=u_split \
  --instance hold5951=hold5951_split --instance 'u_regs\.request_write\$_DFFE_PP_=r_write_split' \
  --port reg_we=reg_we_split \
  --net reg_we=reg_we_split --net net1847=net1847_split --net 'net1142=net1142_split,u_split:A3=-' \
  --net _15715_=split_y --net net5890=split_d

python3 scripts/cut_spef.py --spef "$spef" --design joint_arc --out "$out" --append \
  --instance rebuffer1873=rebuffer1873_reduced --instance input1142=input1142_reduced --instance _23193_=u_reduced \
  --instance hold5951=hold5951_reduced --instance 'u_regs\.request_write\$_DFFE_PP_=r_write_reduced' \
  --port reg_we=reg_we_reduced --cell AO32x1_ASAP7_75t_L=AO22x1_ASAP7_75t_L \
  --net reg_we=reg_we_reduced --net net1847=net1847_reduced --net 'net1142=net1142_reduced,u_reduced:A3=-' \
  --net _15715_=reduced_y --net net5890=reduced_d
