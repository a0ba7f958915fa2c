from baguala_model import PendingTable, Receiver, Transmitter

REFILL = 15


def send(table, cifs, seed=1, all_cus=False, **soft_options):
    tx = Transmitter(table, seed=seed)
    bits = tx.run(cifs)
    soft = [tx.soft(cif, **soft_options) for cif in bits]
    return tx, soft, tx.words(soft, all_cus=all_cus)


def receive(table, words, **options):
    return Receiver(**options).run([PendingTable(table)] + words)


def split_cifs(words):
    cifs = []
    for word in words:
        if word.cif_start:
            cifs.append([])
        cifs[-1].append(word)
    return cifs


def mismatches(tx, rx, first_output=REFILL, first_frame=0, generation=None):
    """Frames of rx that differ from what tx sent, as (cif, subchannel)."""
    wrong = []
    for frame in rx.frames:
        if generation is not None and frame.generation != generation:
            continue
        index = frame.cif - first_output + first_frame
        if frame.route:
            continue
        if index < 0 or frame.data != tx.frames[frame.subchannel][index]:
            wrong.append((frame.cif, frame.subchannel))
    return wrong


def pack_rows(rows, limit=336):
    """Groups rows, each ending in its size, into tables of at most four rows and `limit` CUs."""
    groups = []
    current = []
    for row in sorted(rows, key=lambda item: -item[-1]):
        if len(current) == 4 or sum(item[-1] for item in current) + row[-1] > limit:
            groups.append(current)
            current = []
        current.append(row)
    if current:
        groups.append(current)
    return groups
