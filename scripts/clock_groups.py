"""Sums up the GROUP lines of flow/lib/clock_groups.tcl: the registers' mean clock arrival, the
spread of the gates' mean arrivals (standard deviation weighted by registers), the registers in
groups more than 27.8 ps (half of 5% of the period) from the mean, and the latest and earliest
groups. The bridge's reg_clk gate and the macros are left out of the figures and listed.

    python3 scripts/clock_groups.py LOG
"""
import sys,re
rows=[]
for line in open(sys.argv[1]):
    if line.startswith('GROUP') and not re.match(r'GROUP (.+?)\s+(\d+) mean', line):
        sys.exit(f"unparsed line: {line.strip()}")
    m=re.match(r'GROUP (.+?)\s+(\d+) mean\s+([-\d.]+) min\s+([-\d.]+) max\s+([-\d.]+)',line)
    if m: rows.append((m.group(1).strip(),int(m.group(2)),float(m.group(3)),float(m.group(4)),float(m.group(5))))
regs=[r for r in rows if not r[0].startswith('macro') and r[0] not in ('u_bridge.u_capture_gate.u_icg','u_bridge.u_word_gate.u_icg')]
if not regs: sys.exit('no GROUP lines')
n=sum(r[1] for r in regs); mean=sum(r[1]*r[2] for r in regs)/n
sd=(sum(r[1]*(r[2]-mean)**2 for r in regs)/n)**0.5
late=sum(r[1] for r in regs if r[2]-mean>27.8); early=sum(r[1] for r in regs if mean-r[2]>27.8)
print(f"{sys.argv[1]}: groups {len(regs)} registers {n} mean {mean:.1f} sd of group means {sd:.1f} ps; registers in groups >27.8 late {late}, early {early}")
for r in sorted(regs,key=lambda r:-r[2])[:6]: print("  late ",r)
for r in sorted(regs,key=lambda r:r[2])[:3]: print("  early",r)
for r in rows:
    if r[0].startswith('macro'): print("  ",r)
