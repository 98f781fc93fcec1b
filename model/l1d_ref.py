"""Reference model of the l1d ports: responses and L2 writes in acceptance order."""

from dataclasses import dataclass, field

# request opcodes
OP_LOAD = 0
OP_STORE = 1
OP_CONFIG = 2

# response status
STATUS_OK = 0
STATUS_XLATE = 1
STATUS_PROTECT = 2
STATUS_ILLEGAL = 3

# configuration selects and enable bits
CFG_TABLE_BASE = 0x00
CFG_HASH_MASK = 0x08
CFG_ENABLE = 0x10
CFG_TLB_FLUSH = 0x18
EN_TRANSLATE = 1
EN_WALK = 2
EN_GATHER = 4

# sizes
RADDR_MASK = (1 << 50) - 1
VPN_MASK = (1 << 52) - 1
RPN_MASK = (1 << 38) - 1
HASH_MASK_BITS = (1 << 20) - 1
MAX_CHAIN = 64
PAGE_BITS = 12


class OutsideModel(Exception):
    """The block's answer would depend on its translation buffer or cached lines.

    We translate from the page tables in memory on every request, which is only
    exact while nothing a buffered translation or a held fault rests on changes
    between flushes, and while no page moves to another real page, or loses its
    mapping, between two full flushes (TLB_FLUSH leaves cached lines in place).
    """


@dataclass
class Response:
    id: int
    status: int
    data: int = 0
    tag: int = 0


@dataclass
class L2Write:
    addr: int
    data: int
    be: int
    tag: int


@dataclass
class Walk:
    ok: bool
    rpn: int = 0
    writable: bool = False
    reads: list = field(default_factory=list)


def walker_hash(vpn):
    vpn &= VPN_MASK
    return (vpn ^ (vpn >> 20) ^ (vpn >> 40)) & HASH_MASK_BITS


def anchor_word(first, valid=True):
    return (int(valid) << 63) | (first & RPN_MASK)


def entry_word(vpn, writable=True, valid=True, next_index=None):
    word = (vpn & VPN_MASK) | (int(writable) << 52) | (int(valid) << 63)
    if next_index is not None:
        word |= ((next_index & RPN_MASK) << 64) | (1 << 127)
    return word


def byte_mask(be):
    mask = 0
    for lane in range(16):
        if (be >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def rotate(data, offset):
    shift = 8 * (offset & 15)
    return ((data >> shift) | (data << (128 - shift))) & ((1 << 128) - 1)


class L1dModel:
    def __init__(self, memory=None):
        # real quadword address (16-byte aligned) -> (data, pointer-tag bit)
        self.memory = dict(memory or {})
        self.table_base = 0
        self.hash_mask = 0
        self.enable = 0

        # L2 writes as the block sends them with gather off; with gather on,
        # stores can merge, so compare the final memory image instead
        self.l2_writes = []
        self.flush()

    def flush(self):
        """A remapping write: translations, the held fault and every cached line go."""
        self.tlb_flush()
        self.page_owner = {}
        self.page_of = {}

    def tlb_flush(self):
        """TLB_FLUSH: translations and the held fault go, cached lines stay."""
        # table quadword -> pages whose walks read it since the last flush
        self.walked = {}
        # pages whose buffered translation or held fault may be out of date
        self.stale = set()

    def read(self, raddr):
        return self.memory.get(raddr & RADDR_MASK & ~15, (0, 0))

    # page-table walk
    def walk(self, vpn):
        index = walker_hash(vpn) & self.hash_mask
        address = (self.table_base + 16 * index) & RADDR_MASK
        result = Walk(ok=False, reads=[address])
        anchor = self.read(address)[0]
        if not (anchor >> 63) & 1:
            return result

        page = anchor & RPN_MASK
        for _ in range(MAX_CHAIN):
            address = (self.table_base + 16 * (self.hash_mask + 1 + page)) & RADDR_MASK
            result.reads.append(address)
            entry = self.read(address)[0]
            if (entry >> 63) & 1 and (entry & VPN_MASK) == vpn:
                result.ok = True
                result.rpn = page
                result.writable = bool((entry >> 52) & 1)
                return result
            if not (entry >> 127) & 1:
                return result
            page = (entry >> 64) & RPN_MASK
        return result

    def translate(self, vaddr, load=False):
        """Return (status, real address, writable) for a load or store."""
        vpn = (vaddr >> PAGE_BITS) & VPN_MASK
        if not self.enable & EN_TRANSLATE:
            raddr = vaddr & RADDR_MASK
            writable = True
        elif not self.enable & EN_WALK:
            # the buffer is empty here, but a load may still hit a line of the page
            if load and vpn in self.page_of:
                raise OutsideModel(f"load of page {vpn:#x} with walking off may hit a cached line")
            return STATUS_XLATE, 0, False
        else:
            if vpn in self.stale:
                raise OutsideModel(f"page {vpn:#x} used after a table quadword its walk read was rewritten")

            # the block keeps a fault as well as a success until the next flush
            walk = self.walk(vpn)
            for address in walk.reads:
                self.walked.setdefault(address, set()).add(vpn)
            if not walk.ok:
                if load and vpn in self.page_of:
                    raise OutsideModel(f"page {vpn:#x} lost its mapping, but its lines may still be cached")
                return STATUS_XLATE, 0, False
            if self.page_of.setdefault(vpn, walk.rpn) != walk.rpn:
                raise OutsideModel(f"page {vpn:#x} moved to real page {walk.rpn:#x} without a full flush")
            raddr = (walk.rpn << PAGE_BITS) | (vaddr & 0xFFF)
            writable = walk.writable

        # one virtual page per real page between flushes
        owner = self.page_owner.setdefault(raddr >> PAGE_BITS, vpn)
        if owner != vpn:
            raise OutsideModel(f"pages {owner:#x} and {vpn:#x} share real page {raddr >> PAGE_BITS:#x}")
        return STATUS_OK, raddr, writable

    # requests
    def request(self, op, addr, wdata=0, be=0, ptr=0, id=0):
        if op == OP_LOAD:
            return self.load(addr, ptr, id)
        if op == OP_STORE:
            return self.store(addr, wdata, be, ptr, id)
        if op == OP_CONFIG:
            return self.configure(addr, wdata, id)
        return Response(id, STATUS_ILLEGAL)

    def load(self, addr, ptr, id):
        status, raddr, _ = self.translate(addr, load=True)
        if status != STATUS_OK:
            return Response(id, status)
        data, tag = self.read(raddr)
        return Response(id, STATUS_OK, rotate(data, addr), tag if ptr else 0)

    def store(self, addr, wdata, be, ptr, id):
        status, raddr, writable = self.translate(addr)
        if status != STATUS_OK:
            return Response(id, status)
        if not writable:
            return Response(id, STATUS_PROTECT)

        # the pages whose walks read this quadword are unknown until the next flush
        quadword = raddr & ~15
        self.stale.update(self.walked.get(quadword, ()))
        mask = byte_mask(be)
        old = self.read(quadword)[0]
        self.memory[quadword] = ((old & ~mask) | (wdata & mask), ptr & 1)
        self.l2_writes.append(L2Write(quadword, wdata & mask, be & 0xFFFF, ptr & 1))
        return Response(id, STATUS_OK)

    def configure(self, addr, value, id):
        select = addr & 0xFF
        if select == CFG_TABLE_BASE:
            self.table_base = value & RADDR_MASK & ~15
            self.flush()
        elif select == CFG_HASH_MASK:
            self.hash_mask = value & HASH_MASK_BITS
            self.flush()
        elif select == CFG_ENABLE:
            enable = value & 7
            changed = (enable ^ self.enable) & EN_TRANSLATE
            walk_dropped = self.enable & EN_WALK and not enable & EN_WALK
            if not changed and enable & EN_TRANSLATE and walk_dropped and self.walked:
                raise OutsideModel("walk turned off while the translation buffer may hold entries")
            self.enable = enable
            if changed:
                self.flush()
        elif select == CFG_TLB_FLUSH:
            self.tlb_flush()
        else:
            return Response(id, STATUS_ILLEGAL)
        return Response(id, STATUS_OK)

    def run(self, requests):
        return [self.request(**request) for request in requests]
