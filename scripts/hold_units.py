#!/usr/bin/env python3
"""Hold buffers of two routed layouts by the unit of the endpoints behind them.

Each cell named hold* is followed through further hold buffers to the pins
it feeds; the unit is the first part of the endpoint instance names (u_...),
with /SI for scan inputs. A buffer whose endpoints lie in several units is
counted as mixed, and one that feeds only unnamed logic as logic only.
Usage: hold_units.py OLD.def NEW.def
"""
import re,sys,collections
def units(path):
    comp={}; nets=[]
    sec=None; buf=''
    with open(path) as f:
        for line in f:
            if line.startswith('COMPONENTS'): sec='C'; continue
            if line.startswith('END COMPONENTS'): sec=None; continue
            if line.startswith('NETS'): sec='N'; continue
            if line.startswith('END NETS'): sec=None; continue
            if sec=='C':
                m=re.match(r'\s*- (\S+) (\S+)',line)
                if m: comp[m.group(1)]=m.group(2)
            elif sec=='N':
                buf+=line
                if line.rstrip().endswith(';'):
                    nets.append(buf); buf=''
    hold={n for n,m in comp.items() if n.startswith('hold')}
    drv={}; loads={}
    for n in nets:
        pins=re.findall(r'\( (\S+) (\S+) \)',n)
        for inst,pin in pins:
            if inst in hold and pin=='Y': 
                loads[inst]=[(i,p) for i,p in pins if not (i==inst and p=='Y')]
    cnt=collections.Counter()
    for h in hold:
        # follow to non-hold loads
        seen=set(); stack=[h]; ends=[]
        while stack:
            x=stack.pop()
            if x in seen: continue
            seen.add(x)
            for i,p in loads.get(x,[]):
                if i in hold: stack.append(i)
                else: ends.append((i,p))
        key=set()
        for i,p in ends:
            u=i.replace('\\','').split('.')[0]
            if u.startswith('u_'):
                key.add(u+('/SI' if p=='SI' else ''))
            else: pass
        cnt[','.join(sorted(key)) if len(key)==1 else ('logic only' if not key else 'mixed')]+=1
    return cnt
a=units(sys.argv[1]); b=units(sys.argv[2])
for k in sorted(set(a)|set(b), key=lambda k:-(b[k]-a[k])):
    print(f"{k:40s} {a[k]:6d} {b[k]:6d} {b[k]-a[k]:+6d}")
print('all', sum(a.values()), sum(b.values()))
